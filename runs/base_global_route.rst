Global route of the base revision
=================================

The base revision was routed globally on met1 to met4 after the clock tree,
with repair of slew, load, setup and hold at the slow and fast corners on the
global routes and antenna repair with a 30% margin. The layer adjustments are
set just before global routing, so that the placer does not read them. Two
faults came up: a path from a test control that no sign-off mode has, and
overflow at the mouth of the gap beside the coefficient RAM.

Timing from scan_mode
---------------------

The first global route ended with the repair short of its target:

::

    [INFO LPN-0116] The worst path runs from scan_mode to u_bridge.u_core_reset_sync.first_stage$_DFF_PP0_/D, with slack -1.823.
    [INFO RSZ-9960] The target was taken to be out of reach: ... Fewer steps were taken

scan_mode selects the reset bypass. Left free in the flow constraints, it
carried the 40% input budget of a test port (5.08 ns after the mean clock
arrival of 2.9 ns) through the mux and the 25 buffers of the core reset net
into the ring clock's synchronizer, against the crossing bound of 12.7 ns. In
the functional mode scan_mode is 0 and in shift it is 1, so sign-off never
times this path. The flow constraints now hold scan_mode at 0, which times
the functional reset tree. The bypass stays bounded by the reset's maximum
delay, which the shift mode checks. The repair then reached its target on
every other path as well.

Overflow
--------

With the first layer adjustments (45%, 35%, 10% and 10% of met1 to met4
kept free) the routes exceeded the adjusted capacity by 11,515 tracks,
although every crowded gcell edge still had free tracks and the detailed
router ended clean. Lower adjustments took most of it away, but about 40
tracks stayed at any setting around the north-east corner of the coefficient
RAM and in the 60 um gap between it and bank 5. That gap carries the
coefficient RAM's port 1 address and read path and bank 5's write address.
A lower placement density and soft blockages over the gaps both made it
worse, because the logic moved into the channel.

The south row holds one RAM less than the north row, so its gaps were widened
to 90 um without changing the outline (the north row sets the core width).
With that, the global route has no overflow, also after each incremental
repair.

================================ ============================== ============ ===========
Gap of the south row             Adjustments met1 to met4       First route  After repair
================================ ============================== ============ ===========
60 um                            0.45, 0.35, 0.10, 0.10         11,515       11,962
60 um                            0.30, 0.20, 0.05, 0.05         2,100        1,774
60 um                            0.15, 0.10, 0, 0               93           90
60 um, density 0.50              0.15, 0.10, 0, 0               250          159
60 um                            0.10, 0.05, 0, 0               42           46
60 um, soft blockages in gaps    0.10, 0.05, 0, 0               597          651
60 um                            0.05, 0, 0, 0                  3            3 edges short of tracks
90 um                            0.15, 0.10, 0.05, 0.05         222          166
90 um                            0.10, 0.05, 0, 0               12           10
90 um                            0.05, 0, 0, 0                  0            0
================================ ============================== ============ ===========

Figures are tracks over the adjusted capacity (GRT-0096 and GRT-9010) at a
placement density of 0.60 unless given.

Result
------

============================================ ============ ============
Figure                                       Before       After
============================================ ============ ============
Worst setup slack after repair, ss           -1.823 ns    +0.376 ns
Global-route overflow (tracks)               11,515       0
Antenna violations after repair                           0
============================================ ============ ============

With the tighter clock tree of the clock tree record (150 ps), the same flow
gives +0.419 ns after the repair at global route, again with no overflow
once the incremental repairs are routed. With the 395 nets into SRAM pins on
met4 then kept below met4 (see the final revision's record), it gives
+0.896 ns, and the last incremental route leaves no overflow. The detailed router reached 0
violations in its third pass. The small
adjustments leave the detailed router little reserve, which it did not need
here. The final revision adds logic in the same channel and must be judged
again at global route.

The runs used the RTL of commit 0f06635 and the flow of commits 96ac2e3 and
a8f4c70 (``make grt``).
