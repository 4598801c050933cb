==================================
Fifth closure: SRAM clock gating
==================================

Release 1.1 missed three of its targets: the engine's power at full load
(181.2 mW against 178), and the slice's placed cells (32,370 against
32,000) and cell area (5,630.4 against 5,600 um2). This record covers the
scratch layouts that decided release 1.2. Each was built from RTL to the
final stage in a working copy of its own with eight threads; a rebuild of
release 1.1's commit gave its release figures to the cell, so these counts
repeat. Slack is the flow's own reading of the final stage, cells and areas
come from the project's cell count (``make cell-kinds``) and leave out
taps, fillers and macros, and power is sign-off's (``signoff run ...
--only power``). The release run at the end of the release record is the
one that counts.

Cause
-----

Sign-off's power report gives each instance. In the slice of release 1.1,
at 35.47 mW, the six SRAMs drew 27.2 mW: 9.0 mW are the 1.5 mW that the
limits add to each, 0.8 mW their leakage, and 17.3 mW internal power at
their clock pins, 2.16 mW for each ``fakeram_256x64`` and 4.31 mW for each
register file, which has two clock pins. The kit's views charge 1.345 pJ at
every transition of a clock pin, whether the macro is selected or not, and
every clock pin ran at the full 800 MHz. Over the engine's 42 clock pins
that is about 90 mW of its 181.2.

Each SRAM clock pin now has a clock gate of its own in the macro's wrapper,
enabled by the access enable that the macro sees after the BIST
multiplexer (plan, section "Clocks and modes"). The bench passes all
twelve runs on the RTL, since a macro without a clock edge holds its read
data as it does without its enable.

Where the gates hang
--------------------

The flow's clock tree step takes each SRAM gate's clock input off the tree
while the tree is built, and afterwards puts the gate beside the register
leaf buffer nearest to its SRAM pin, as release 1.1 did with a buffer of
its own for each SRAM. The kit's SRAMs need 50 ps of hold at every input.
Fed at the leaf's own input, an ICGx5 gate clocked the SRAMs 30 ps (SS) to
45 ps (FF) after the registers, and 522 of the slice's 1,082 hold buffers
then stood at SRAM inputs, while the paths into the SRAMs had over 50 ps of
setup to spare. Fed from the tree one or two levels above the leaf, the gate
clocks its SRAM with the registers or ahead of them.

Slice:

=========================================  ======  ========  =====  ===========  =====  =========
layout                                     cells   area um2  hold   hold at      setup  power mW
                                                                    SRAM inputs
=========================================  ======  ========  =====  ===========  =====  =========
release 1.1, rebuilt                       32,370  5,630.4   1,083  490          +46.5  35.47
SRAM gates fed at the leaf's input         32,501  5,640.5   1,082  522          +35.5  22.39
fed one level above the leaf               32,140  5,612.4   711    280          +51.1  not run
fed two levels above the leaf (kept)       31,834  5,593.8   470    0            +63.7  22.36
=========================================  ======  ========  =====  ===========  =====  =========

The gates themselves change synthesis a little (27,707 to 27,839 cells of
synthesized logic are left at the end against 28,174), and setup repair
moves with it; the hold buffers are the lever. With the gates fed two
levels up, sign-off's slack, clocks, electrical, power and IR checks
passed on the scratch slice (setup +62.4 ps, hold +8.1 ps).

The slice's timing models give the top the slice's clock tree path, and
their earliest path now ends at an SRAM clock pin: the mean of the earliest
and latest, which the top's tree was balanced against, fell from 234.2 to
208.7 ps at SS while the registers' mean stayed at 235.6 ps. Each level's
views now carry the mean clock arrival at its registers for each clock and
corner, taken with the inputs driven as in the mode constraints, and the
top balances its tree against that.

Top, on the kept slice:

==============================================  ======  ========  ==========  ===========  =====
layout                                          cells   area um2  hold share  hold at      setup
                                                                              SRAM inputs
==============================================  ======  ========  ==========  ===========  =====
release 1.1, rebuilt                            19,594  2,531.4   4.74%       466          +58.7
SRAM gates fed at the leaf's input (1)          19,494  2,535.8   5.29%       540          +38.7
two levels up, balanced by the clock tree path  19,743  2,539.0   7.50%       23           +49.6
two levels up, balanced by the registers' mean  19,310  2,509.3   6.57%       about 30     +42.5
one level up (kept)                             19,030  2,495.3   5.53%       33           +34.2
==============================================  ======  ========  ==========  ===========  =====

(1) on the slice whose gates were fed at the leaf's input as well.

The top's tree is shallower than the slice's: two levels above the leaf is
its root net, so all ten gates hung on the root, whose wire then ran across
the band to them. In both such runs the hold buffers behind input ports
rose, those behind ``contrib_data`` from 119 to 661 in the second. We did
not trace the paths further. One level up, they are 403, and the top keeps
its targets of release 1.1 (placed cells at most 20,000, cell area at most
2,700 um2, hold buffers under 6% of its cell area), with setup 30 ps lower
than in release 1.1.

Register files
--------------

Both gates of a register file stand beside the same leaf and hang on the
same tree net. On the kept layouts, the read and the write clock of every
register file arrive within 0.4 ps of each other, early and late, at SS
and at FF (``report_arrival`` on the final databases with their extracted
parasitics, bitmap and wheel in the slice, the four FIFO lanes in the top).
