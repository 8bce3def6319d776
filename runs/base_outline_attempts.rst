Outline attempts of the base revision
=====================================

The frozen outline holds the nine SRAMs in two rows and starts the base
revision at 20.3% utilization and 2.62:1, against 44% and about 2:1. Three
outlines were computed to see whether another one meets either target.
Each was made as a floorplan in OpenROAD from the synthesized base
netlist, with the die margin of the flow, and its macros were found by
their masters and placed with ``place_macro`` as the flow's macro
placement does. Every figure below is measured from the placed
instances, with the scanned cell area of the fit report (135,909 um2).

Attempts
--------

- Two rows, least outline: five banks in R0 in the north row, the
  coefficient RAM and three banks in MX in the south row. This is the
  outline that ``make fit`` computes and flow/outline.mk freezes.
- Two rows at 2:1: the same width, with the height raised to half of it
  (on the row grid). The rows stay against their access strips, so only
  the channel grows, to 437 um.
- Three rows of three, in the least outline that keeps the widths below.

The three rows are arranged from the data flow, as the two rows are:

====== ================================== =========== ================ ================
Row    Macros, west to east               Orientation Write port faces Read port faces
====== ================================== =========== ================ ================
North  Banks 0, 1, 2                      R0          North channel    North strip
Middle Coefficient RAM, banks 3, 4        MX          North channel    South channel
South  Banks 5, 6, 7                      MX          South channel    South strip
====== ================================== =========== ================ ================

The lanes and tap registers stay at the west end beside the input pins,
so the coefficient RAM takes the west end of the middle row. Its port 0
faces the north channel, where the lanes sit, and its port 1 faces the
south channel. Five of the eight write ports then face the lanes'
channel, and only the crossbar to banks 5 to 7 must cross the middle
row. Both channels face write ports, so both are at least 120 um. The
middle row keeps its top edges in line, so that its write ports meet one
straight channel edge, and it stands halfway between the other rows on
the 6.9 um grid. The coefficient RAM's row is the widest (1,822.66 um) and
sets the width. The north and south rows end 263 um short of the east
edge, and the collector can take these corners beside the output pins. No
macro is turned, so every SRAM's met4 straps still run north-south under
the top's met5.

Result
------

================================ ===================== ===================== =====================
Figure                           Two rows (frozen)     Two rows at 2:1       Three rows of three
================================ ===================== ===================== =====================
Core (um)                        2,639.02 x 1,009.12   2,639.02 x 1,321.92   1,822.98 x 1,525.92
Aspect ratio (about 2:1)         2.62:1                2.00:1                1.19:1
Core area (um2)                  2,663,088             3,488,573             2,781,722
Placeable area (um2)             668,238               1,493,724             791,736
Starting utilization (44%)       20.3%                 9.1%                  17.2%
Die area (at most 2,741,400 um2) 2,741,378             3,573,194             2,852,715
Narrowest channel (um)           126.90                437.40                121.66
================================ ===================== ===================== =====================

The cells fit each outline at the placement density of 0.60. From the
report:

::

    Attempt        Core (um)          Aspect  Core um2   Place um2  Util   Die um2    Die goal Fit   Channel  Read side Gaps
    two_rows       2639.02 x 1009.12  2.62:1  2663088    668238     20.3%  2741378    met      yes   126.90   32.50     59.80-90.16
    two_rows_2to1  2639.02 x 1321.92  2.00:1  3488573    1493724    9.1%   3573194    missed   yes   437.40   34.02     59.80-90.16
    three_rows     1822.98 x 1525.92  1.19:1  2781722    791736     17.2%  2852715    missed   yes   121.66   31.80     59.80-90.16
    Every attempt keeps the arrangement rules

No attempt beats the frozen outline on both targets. The 2:1 outline
meets the aspect ratio but more than halves the utilization and misses the die
area goal by 30%. The three rows miss all three: the extra channel
adds placeable area, and the outline comes out nearly square.

Widths
------

Every attempt uses the widths of the two-row plan. The usage of each
region of the routed base layout (``make region-usage``) is the
routed length per layer over the length of its tracks, and the cell
area (taps and fill excluded) over the region's area outside the halos:

::

    Region             Size (um)           met1   met2   met3   met4  cells placeable
    north strip        2639.02 x   32.50  17.0%   3.1%  29.6%   2.9%   5.4%      8.3%
    channel            2639.02 x  126.90  30.7%  23.3%  51.8%  11.6%  37.7%     42.5%
    south strip        2392.46 x   34.02   6.5%   1.6%  17.7%   2.1%   3.1%      4.4%
    north gap 1          59.80 x  397.50   4.9%  20.7%   5.7%  36.0%  14.2%     23.7%
    north gap 2          60.26 x  397.50  10.5%  64.7%  15.2%  94.1%  32.4%     53.8%
    north gap 3          59.80 x  397.50   1.5%  23.1%   2.9%  41.4%   5.7%      9.6%
    north gap 4          60.26 x  397.50   0.4%  22.2%   3.5%  42.4%   1.2%      2.0%
    south gap 1          90.16 x  395.84  15.2%  49.6%  16.6%  64.5%  41.9%     57.2%
    south gap 2          89.70 x  397.50   5.1%  21.3%   4.3%  33.1%  17.6%     24.0%
    south gap 3          90.16 x  397.50   1.9%  15.0%   2.1%  28.4%   7.2%      9.8%

==================== ========= ====================================================================
Width                Value     Reason
==================== ========= ====================================================================
Gaps, banks only     60 um     North gap 2 carries read data of banks 0 to 2 and the scan chain
                               through their read-data registers, and uses 94% of its met4 tracks
                               besides two supply straps. It routed clean with no reserve left.
Gaps, coefficient    90 um     The global route record's overflow table: at 60 um the gap east of
RAM's row                      the coefficient RAM overflowed at every layer adjustment, at 90 um
                               it did not. At 90 um that gap still uses 65% of its met4 tracks.
Access strips        30 um     Not set by routing (met3 at 30% and 18%, cells at 8% and 4%). The
                               12 um halo and rows of at least 14 um, which get taps, take 26 um.
Channel              120 um    Its cells fill 42.5% of its placeable part and met3 is half used.
                               At the placement density of 0.60 the same cells would need about
                               100 um, and the final revision adds its logic to the same channel.
Halo                 12 um     Taken from the plan. The routed run does not measure it.
==================== ========= ====================================================================

Best figures and their limits
-----------------------------

The best starting utilization is the frozen outline's 20.3%. Reaching
44% would need a placeable area of 308,900 um2, which is less than what
the channel, the strips and the gaps of any of these arrangements leave.
The limit is the spacing that routing needs between nine large macros,
set against a netlist a third of the size the requirements estimated.
The fit adds two global-route pitches to the height of its rows, and the
search of the attempt script finds that the same rows keep their 120 um
channel in a core 1,000.96 um high. That would lower the core by 8.16 um
and raise the utilization by less than a point.

The best aspect ratio is the 2:1 attempt's, at the cost of 9.1%
utilization and a die 30% over its goal. The least two-row outline is
2.62:1 because five banks side by side set its width, and three to a row
gives 1.19:1. Only the frozen outline meets the die area goal, by 22 um2.

Not checked
-----------

The 2:1 and three-row outlines were not placed, routed or timed, so only
their floorplan figures stand. In the three rows the crossbar to banks 5
to 7 and the read loops of banks 3 and 4 share the middle row's 90 um
gaps, which no routed run has shown to hold. The three-row search steps
the core height by one row with the middle row centred, so an off-centre
row could save at most 13.6 um of height. The region usage counts signal
wires against the bare track length of each layer. It leaves out the
supply rails and straps and the layer adjustments of the global route.
The frozen outline, and its open items in signoff/pending, are
unchanged.

The figures were made by ``make outline-attempts`` and ``make
region-usage`` at commit 09532e0, from the base netlist synthesized from
the RTL and constraints of commit 96ac2e3 and the routed base layout of
``make final`` on the flow of commit e17bfbc. ``make
outline-attempts-fails`` (three rows one row too low: channel 114.76 um)
and ``make region-usage-fails`` (a layout cut in its nets) fail as they
must. The floorplans are pictured in doc/images/outline_two_rows.png,
doc/images/outline_two_rows_2to1.png and doc/images/outline_three_rows.png
(``make outline-pictures``).
