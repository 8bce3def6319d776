# Final revision: the base revision's outline and pins, held exactly
[frozen]
start = "$flow/base/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "Both revisions drop into one slot of the chip, so the final layout keeps the base layout's die, core and pins"

# The bench must place edge A exactly: an IQ_* write applied one core cycle late fails the iq run
[[fault]]
patch = "tests/cases/mutants/iq_write_late.patch"
build = "make --no-print-directory eco3-sources"
fails = "bench"
