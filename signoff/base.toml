# Base revision: the reference layout, with no settings of its own

# The bench must catch a lost reset that shows only while core_clk is stopped in a core reset
[[fault]]
patch = "tests/cases/mutants/streaming_never_reset.patch"
fails = "bench"
