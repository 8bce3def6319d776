# Limpet-SFB supply sources of the revisions in the base outline (die 2,659.26 x 1,030.88 um)

# Supply: the top's horizontal met5 straps run on through the block's met5 pins, so each strap
# is fed at both ends, on the west and east die edges
[power]
sources.VDD = [
    ["met5", 1.0, 67.5], ["met5", 2658.26, 67.5], ["met5", 1.0, 157.5], ["met5", 2658.26, 157.5],
    ["met5", 1.0, 247.5], ["met5", 2658.26, 247.5], ["met5", 1.0, 337.5], ["met5", 2658.26, 337.5],
    ["met5", 1.0, 427.5], ["met5", 2658.26, 427.5], ["met5", 1.0, 517.5], ["met5", 2658.26, 517.5],
    ["met5", 1.0, 607.5], ["met5", 2658.26, 607.5], ["met5", 1.0, 697.5], ["met5", 2658.26, 697.5],
    ["met5", 1.0, 787.5], ["met5", 2658.26, 787.5], ["met5", 1.0, 877.5], ["met5", 2658.26, 877.5],
    ["met5", 1.0, 967.5], ["met5", 2658.26, 967.5],
]
sources.VSS = [
    ["met5", 1.0, 22.5], ["met5", 2658.26, 22.5], ["met5", 1.0, 112.5], ["met5", 2658.26, 112.5],
    ["met5", 1.0, 202.5], ["met5", 2658.26, 202.5], ["met5", 1.0, 292.5], ["met5", 2658.26, 292.5],
    ["met5", 1.0, 382.5], ["met5", 2658.26, 382.5], ["met5", 1.0, 472.5], ["met5", 2658.26, 472.5],
    ["met5", 1.0, 562.5], ["met5", 2658.26, 562.5], ["met5", 1.0, 652.5], ["met5", 2658.26, 652.5],
    ["met5", 1.0, 742.5], ["met5", 2658.26, 742.5], ["met5", 1.0, 832.5], ["met5", 2658.26, 832.5],
    ["met5", 1.0, 922.5], ["met5", 2658.26, 922.5], ["met5", 1.0, 1012.5], ["met5", 2658.26, 1012.5],
]
