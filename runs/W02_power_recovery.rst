W02 power recovery at its causes
================================

Release 1.0 draws 167.8 mW on the sustained workload (W01). The target of
release 1.1 is 134 mW or less on the same workload, clock, outline and
targets. Four steps were taken, each at a cause that W01 shows, and each was
measured by sign-off's power check on a layout that the flow built from
scratch at 8 threads, in a scratch copy of the commit named below. The
figures of each row are ``make report-power`` on that check's table.

============================================ ========== ========= ==========
Step                                          Commit     Power     Saving
============================================ ========== ========= ==========
release 1.0 (W01)                             9a085f7    167.78    
stage clock gates and held lane controls      6ba29dc    140.04    27.74
write data in four groups per register file   6ba29dc    135.01    5.03
transition limits in the constraints          ae859f4    132.25    2.76
held shifter input and error broadcast        e6f1d9d    128.30    3.95
============================================ ========== ========= ==========

These four layouts were sized by the flow from the netlist's cell area, as
in release 1.0, so their die grew with the netlist to at most 2,530.8 x
1,591.8 um, above the outline of RTL freeze. The flow now gives the frozen
outline itself (F11), and the release layout's power is 133.57 mW (F11),
with the lanes in areas of their own. The first two rows are one commit. The first was measured without the write
data groups, with the register file of release 1.0.

Causes and fixes
----------------

The 8,192 coefficient registers drew 22.8 mW, although each entry's clock
runs only at a write, because their D inputs followed a write-data bus that
changed in most cycles (W01). The bus is formed from the lane's delta
register and the entry that ``update_cluster`` selects, and both followed
the pipeline in every cycle. The delta register is now behind a stage gate
that opens for update reads, and ``update_cluster`` is a scheduler register
that loads only for one, so the bus changes only in the update pass (11.48
mW). Within the pass it still changed at every write, so each register file
now passes the data to four groups of four entries, each held at zero unless
it is written (4.37 mW).

The lane pipeline registers, the delay line's capture registers and the
gather registers loaded in every cycle, though the schedule makes a read in
32 of 40.36 cycles, a window uses four or five of the eight banks, and the
delta serves only the 16 update reads. Each stage now has a clock gate,
enabled by a scheduler register one cycle ahead (specification, Clock
gating). The scheduler's cluster, antenna and rotation fields hold between
the slots that use them, so the lane controls and the gather's selects stop
toggling with them.

The transition limits of 1.0 ns for data and 0.3 ns for clock paths (T11)
let the tree builder aim at 167 ps at the register clock pins in place of
84 ps, so the core clock tree takes smaller buffers. The tree's power fell
from 20.30 to 16.06 mW, and repair buffers rose by 5.05 mW for the data
limit.

The design review of the change (G1 and G2) found two more inputs that
followed data nobody loaded: the lane's shifter and delta registers took the
filter sums in the filter pass, and the error unit's chip, error, shift-count
and broadcast registers loaded in every cycle, so the broadcast to all lanes
toggled about 16 times in a chip interval. The shifter's input is now held at
zero outside update reads, and the error unit's registers load with their
valid bits. The error sets fell from 1.13 to 0.46 mW, and the repair buffers
of the broadcast wires by 1.5 mW.

By group
--------

========================== ======== ======== ======== ======== ========
Group (mW)                  1.0      gates    groups   limits   inputs
========================== ======== ======== ======== ======== ========
registers                   80.24    62.07    54.78    52.03    50.94
other logic                 30.42    25.46    26.48    25.68    24.77
clock-tree buffers          20.75    18.90    20.30    16.06    15.66
repair and port buffers     19.04    15.86    15.68    20.73    19.25
delay-line macros           11.83    11.83    11.83    11.83    11.83
chip-buffer macros          4.69     4.69     4.69     4.69     4.62
clock gates                 0.81     1.22     1.25     1.23     1.24
total                       167.78   140.04   135.01   132.25   128.30
========================== ======== ======== ======== ======== ========

========================== ======== ======== ======== ======== ========
Register class (mW)         1.0      gates    groups   limits   inputs
========================== ======== ======== ======== ======== ========
coefficient registers       22.84    11.48    4.37     4.36     4.40
lane pipeline registers     32.06    26.52    26.27    25.11    24.96
error register sets         1.20     1.16     1.14     1.13     0.46
delay-line capture          4.80     3.52     3.66     2.84     2.81
gather registers            2.98     2.62     2.64     2.29     2.27
searcher-bus flops          2.75     2.82     2.83     2.75     2.69
other registers             13.61    13.94    13.87    13.56    13.36
========================== ======== ======== ======== ======== ========

The lane pipeline registers fall by a fifth only, since a stage is open in
32 of 40.36 cycles and most of their power is that of their clock pins. The
delta registers draw 3.27 and 3.16 mW before and after the held shifter
input, so that change saves mostly in the shifter's logic.

Cost and timing
---------------

Synthesis gives 94,367 cells for the first step, 96,453 with the write-data
groups and 96,953 for the last step, against 94,036 in release 1.0 (16,769
registers against 16,749, and 369 clock gates against 296). The routed layouts hold 120,741, 123,433, 126,304 and 124,210
standard cells (2.10, 2.15, 2.14 and 2.13 mm2) in the four steps, against
120,142 (2.10 mm2) in release 1.0. Setup at the flow's own extraction, slow
corner: +0.155, +0.087, +0.273 and +0.272 ns; hold at the fast corner: +0.079,
+0.040, +0.043 and +0.017 ns, against +0.093 and +0.073 ns in release 1.0.
The last layout's thin hold is taken up by the ECO stage's hold margin in the
layouts of release 1.1. The routed netlist of the second step was proved
equivalent to the RTL. Every step passes the locked bench; the last also
passes every bench run at random-start seeds 3 and 11, the four-state run and
the accumulator proofs.

A mutant that forces a stage gate's enable on only costs power, so the bench
cannot see it. Sign-off's mutant check drew none in its run on the first
step (29 of 30 and 20 of 20 killed, the survivor as in M01).

Not measured: glitch power (the check's activity has no cell delays) and
power at corners other than the typical one. These layouts keep the lane
placement of release 1.0; the lane areas and the port buffers of release 1.1
change the figures again (F11 and the sign-off records).
