Muscadine-CEQ specification
===========================

Muscadine-CEQ is the sparse-tap adaptive chip equalizer of a dual-carrier HSPA
handset modem. It filters four sample streams (two carriers, two antennas each)
with 16 clusters of ``LANES`` half-chip taps, adapts the taps by normalized LMS
against the CPICH, and writes one equalized chip per carrier per chip interval
into two chip buffers that the despreader reads. It is one hard macro,
``ceq_top``, on IHP SG13G2, with a core clock of 155 MHz (6.4516 ns) and an
AXI4-Lite register clock of 77.5 MHz. Releases 1.0 to 2.1 are built with 16
lanes. Release 2.2 is a derivative with 12 lanes in an outline of its own
(section "Release 2.2"). Ports, registers and the timing seen at the ports are
given in the interface document.

Structure
---------

=============================== ==================================================
Module                          Function
=============================== ==================================================
``ceq_top``                     Port registers, reset registers, unit instances
``ceq_writer``                  Beat acceptance, running power, word packing,
                                word queue, chip strobe and strobe context
``ceq_delay_line``              Eight banks, zero clear, read-data capture
``ceq_sram_1p``                 Wrapper of ``RM_IHPSG13_1P_64x64_c2_bm_bist``
``ceq_tap_alloc``               Path-message slice, clamp, shadow and active
                                cluster tables
``ceq_sched``                   Strobe hold and overrun, slot counter, bank
                                addresses, lane and error controls
``ceq_gather``                  Bank rotation and sample alignment
``ceq_lane``                    One MAC lane: filter and update multipliers,
                                error register sets, coefficient update
``ceq_coef_rf``                 16-entry coefficient register file of one lane
``ceq_reduce``                  Adder tree over the lanes, window accumulation
``ceq_error``                   Chip rounding, error, shift counts, broadcast,
                                saturation counts
``ceq_cpich``                   Scrambling-code generator of one carrier
``ceq_chip_buf``                Chip ring of one carrier, read port, bypass
``ceq_sram_2p``                 Wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``ceq_axi_regs``                AXI4-Lite slave, configuration registers,
                                requests to the core
``ceq_revision``                Tie cells of the revision in ID [15:8]
``ceq_core_regs``               Core side of register access: status, counters,
                                cluster and coefficient requests
``ceq_sbus_pipe``               Two register stages of the searcher sample bus
``ceq_clock_gate``              Wrapper of ``sg13g2_slgcp_1``
=============================== ==================================================

Arithmetic
----------

The reference model implements this section and the chip schedule of the
interface document bit for bit. Every right shift below is arithmetic, that
is, it rounds towards minus infinity.

Samples and power
~~~~~~~~~~~~~~~~~

x_s[n] = I + jQ is sample n of stream s, with I and Q in -128 to 127. Samples
with n below 0 are 0. Each stream keeps a 20-bit power accumulator A_s, which
is 0 after reset and is updated at every accepted beat::

    A_s <- A_s - (A_s >> 4) + I*I + Q*Q
    P_s  = A_s >> 4

lead(P) is the position of the leading one of P (floor(log2 P)) for P of 1 or
more, and lead(0) = 0. P_s is at most 32,768, so lead is 0 to 15. The lead of
each stream is captured at every chip strobe, after the update of that
strobe's beat.

Windows
~~~~~~~

Chip strobe m has the sample position T = 2m + 1. Cluster k belongs to
carrier c = k div 8 and has ANTENNA a_k, ENABLE en_k and DELAY d_k, taken from
the cluster table at the schedule's start. It reads stream s_k = 2c + a_k. Tap
j of cluster k, held in lane j, sees::

    x_kj = x_{s_k}[T - d_k - j],   j = 0 .. LANES-1

Filter
~~~~~~

Coefficient (k, j) is w = wI + j wQ, 16-bit two's complement each. The filter
uses u = (wI >> 4) + j (wQ >> 4), 12 bits. For carrier c::

    acc_c = sum over enabled k of carrier c, and j, of u_kj * x_kj
    y_c   = sat12((acc_c + 32) >> 6)          (each of I and Q)

The complex product is (uI xI - uQ xQ) + j (uI xQ + uQ xI). sat12 limits to
-2048 to 2047, and sat16 below to -32768 to 32767. A unit coefficient
(wI = 16,384) thus gives y = 16 x.

Reference and error
~~~~~~~~~~~~~~~~~~~

The CPICH reference follows the downlink scrambling code of 3GPP TS 25.213
(Spreading and modulation (FDD), section 5.2.2), with the code's x register
given by CAR<c>_CODE.XINIT. The generator of carrier c holds two 18-bit
registers X and Y. At the strobe m with m mod 38,400 = 0 it loads X = XINIT
and Y = all ones. Otherwise it steps once per strobe::

    X <- {X[7] ^ X[0], X[17:1]}
    Y <- {Y[10] ^ Y[7] ^ Y[5] ^ Y[0], Y[17:1]}

The code bits of strobe m are then::

    zI = X[0] ^ Y[0]
    zQ = X[4] ^ X[6] ^ X[15] ^ Y[5] ^ Y[6] ^ Y[8] ^ Y[9] ^ Y[10] ^ Y[11]
         ^ Y[12] ^ Y[13] ^ Y[14] ^ Y[15]

With ZI = 1 - 2 zI and ZQ = 1 - 2 zQ, the reference and error are::

    dI = AMP * (ZI - ZQ),   dQ = AMP * (ZI + ZQ)
    e  = sat12(d - y_c)     (each of I and Q)

AMP is CAR<c>_CFG.AMP (0 to 1,023). AMP, STEP and CTRL.ADAPT<c> are taken at
the schedule's start, together with the cluster table.

Update
~~~~~~

When CTRL.ADAPT<c> is 1 at the schedule's start, every tap of every enabled
cluster k of carrier c is updated once per processed chip::

    p     = e * conj(x_kj) = (eI xI + eQ xQ) + j (eQ xI - eI xQ)
    sh    = STEP_c + lead(P_{s_k})        (lead captured at the strobe)
    delta = p                              for sh = 0
          = (p + 2^(sh-1)) >> sh           for sh of 1 or more
    w     <- sat16(w + delta)              (each of I and Q)

The shift is applied to the product, never to the 12-bit error, since at
ordinary input power a shifted error rounds to zero. For example, with e = 300,
x = 30, STEP 0 and P = 1,800 (lead 10), delta = (9,000 + 512) >> 10 = 9.
The magnitude of p is at most 2^19, so a shift of 21 or more gives 0 and the hardware limits
sh to 21. A disabled cluster contributes nothing and is not updated.

Chip strobe and schedule
------------------------

The writer raises chip strobe m for beat 2m + 1. The strobe carries the
context of the chip: T (mod 512), the two code bits of each carrier, and the
lead of each stream. The scheduler holds one strobe while a schedule runs, and
drops a second one as an overrun (interface document, "Chip schedule and
overrun").

=========== =========================================
Slots       Delay-line access
=========== =========================================
0 to 7      carrier 0 filter reads, clusters 0 to 7
8 to 15     carrier 1 filter reads, clusters 8 to 15
16, 17      write slots
18 to 25    carrier 0 update reads, clusters 0 to 7
26 to 33    carrier 1 update reads, clusters 8 to 15
=========== =========================================

A schedule is 34 cycles and a chip interval 40.36 cycles on average, so a
sustained stream keeps the scheduler busy in 34 cycles of every chip
interval. The writer writes a word in each write slot and in every cycle in
which no schedule runs.

Delay line
----------

Each stream keeps 128 words of four consecutive samples, 512 samples in all.
Word w holds samples 4w to 4w + 3, sample 4w + i in bits [16i + 15 : 16i] with
I in the low byte. Word w of stream s is stored in bank (w mod 8), row
16s + ((w div 8) mod 16). A window of ``LANES`` samples spans at most
ceil((LANES + 3) / 4) consecutive words (4 up to 13 lanes, 5 from 14), which
lie in distinct banks, so one read cycle returns any window. In a read each
bank gets its own row.

After the core reset the writer clears every row of every bank to zero, all
banks in parallel, in 64 cycles. Beats are discarded until the clear ends
(interface document, "Resets"), so no strobe and no schedule comes before it,
and the model and the hardware start from the same contents.

The writer packs each stream's samples into words and queues the words of the
four streams together, 16 words deep. A write takes the oldest word. Under
the allowed beat timing the queue holds at most 12 words, so a window's
newest sample lies at least 32 samples behind T if every word that holds it
has been written. At the other end, the oldest sample of a window with delay
447 and 16 lanes is T - 462, and the newest word that can be written before
the window's last read holds sample T + 12 at most, 474 samples later, which
is less than the 512 that the ring holds. This is the usable delay range of
32 to 447 samples given in the interface document.

Pipeline and error loop
-----------------------

Edge 0 is the edge at which the delay-line macros take a read address, which
is the edge that ends the read's slot. For each read:

===== ============================================ ======================
Edge  Stage                                        Place
===== ============================================ ======================
1     read data captured                           at each macro's pins
2     bank rotation and sample alignment           gather
3     lane input register, coefficient read        each lane
4     filter products (four real products)         each lane
5     complex sums                                 each lane
6     adder tree over the lanes                    reduction spine
7     window accumulation                          reduction spine
8     chip rounding, saturation, error             array centre
9     shift counts per antenna                     array centre
10    broadcast register                           array centre
11    error and shift counts in the carrier's set  each lane
===== ============================================ ======================

For a carrier's last filter read (slot 7 or 15) the error is in every lane's
register set of that carrier at edge 11, which is the edge of the carrier's
first update read (slot 18 or 26). The update of a tap uses the same read
stages, and then:

===== ============================================
Edge  Update stage
===== ============================================
4     update products e x conj(x), four real products
5     complex sums
6     shift with round half up
7     read, add, saturate and write the coefficient
===== ============================================

Each lane keeps one error register set per carrier, because carrier 1's error
arrives at slot 26 while carrier 0's last update reads (slots 23 to 25) are
still in the lane. A coefficient is read for the filter at edge 3 of its
filter read and written at edge 7 of its update read, so carrier 0's updates
(edges 25 to 32 of a schedule) and carrier 1's (edges 33 to 40) end before the
next schedule reads those coefficients for filtering (edges 37 to 44 and 45
to 52 when schedules run back to back). The lane's coefficient read, add and
write happen in one cycle, so an AXI write can come before or after an update
but never between its read and its write.

The chip y_c is written to chip buffer c at edge 9 after the carrier's last
filter read, and the write pointer moves at that edge. The error unit also
notes at edge 8 whether sat12 clipped the chip's I or Q, and the carrier's
saturation count takes that note at edge 9, with the write.

The stages from the capture registers to the lane's delta load only in the
cycles that carry a read's data, and hold otherwise (clock gating). The
cycle at which each stage loads for a read is the one in the tables above,
so the schedule, the error loop and the latencies are those of a pipeline
that loads in every cycle.

Chip buffers
------------

Each chip buffer is a two-port 256 x 32 macro. Port A writes chips from the
error unit. Port B serves the despreader: the read address is registered at
the port, taken by the macro at the next edge, and the read data is captured
in registers placed at the macro's pins one edge later. The same-address
bypass sits after those capture registers and selects the written chip when
the read met its write. The output register follows, so read data comes three
edges after the request.

Registers and crossings
-----------------------

The AXI4-Lite slave and the configuration registers run on ``axi_clk``.
CLUSTER, COEF and STATUS writes are sent to the core as requests: the AXI side
holds the request's kind, index and data in registers and flips a request
toggle; the core detects the change, performs the request and flips an
acknowledge toggle, with read data, which the AXI side detects. Since the two
clocks keep a fixed phase, every crossing is a timed single-cycle path and no
synchronizer is used. Single-cycle core events (overrun, clamp, overflow and,
from release 2.1, clip) are kept as sticky levels.

The saturation counts (SAT) are two 16-bit counters beside the error unit at
the array centre, reset by the error unit's core reset. Each counter is kept
as two bytes, and the carry into its upper byte is a register loaded one edge
ahead from the lower byte's next value, so an increment passes through eight
bits of logic, not sixteen. Both bytes change at the same edge, so a read
never sees one byte updated without the other. They are read like CHIPS: the
AXI side's read multiplexer takes the counter outputs directly, as a timed
path of one core cycle from ``clk`` to the ``axi_clk`` edge that loads the
read data register. A count made at that edge is therefore not in the value
read and is seen by the next read, so a read neither loses nor doubles a
count. Each byte of a counter has its own clock gate, opened by the error
unit's core reset and by a count of that byte (for the upper byte, a count
with the carry set), so the counters load only with a count. A gate clocks
eight registers, within the fanout limit of 8. The event and carry registers
run on the core clock without a gate, so the counts take 36 registers in all.

STATUS holds the sticky event bits and READY in the core registers
(``ceq_core_regs``). Each bit is set by a single-cycle event of the unit
that the table names:

===== ============= ============================================ ==================
Bit   Name          Set by                                       Event from
===== ============= ============================================ ==================
0     OVERRUN       a chip strobe dropped as an overrun          ``ceq_sched``
1     PS_CLAMP      a path delay clamped to 32 or 447            ``ceq_tap_alloc``
2     FE_OVERFLOW   words lost from the writer's word queue      ``ceq_writer``
3     CLIP0         a chip of carrier 0 clipped by sat12         ``ceq_error``
4     CLIP1         a chip of carrier 1 clipped by sat12         ``ceq_error``
8     READY         core out of reset and delay-line clear done  ``ceq_writer``
===== ============= ============================================ ==================

CLIP0 and CLIP1 are new in release 2.1. Bits 0 to 4 are sticky. The next
value of each is its event OR the bit as it stands, and the bit is kept unless
the core performs a STATUS write with a 1 in its place in that cycle. An event
therefore wins over a clear in the same cycle, and a clear of one bit leaves
the others. READY follows the writer at every edge and ignores writes. The
core reset clears every bit at the second edge after ``rst_n`` is sampled low,
like every core register (section "Reset distribution"), and the register
reset leaves them.

CLIP0 and CLIP1 take the error unit's saturation events, the registered notes
that SAT0 and SAT1 count, so a bit is set at the edge of the count (edge 9
after the carrier's last filter read), once for a chip whose I and Q were both
clipped. A chip clipped in the cycle of a clear leaves the bit set and is
counted. STATUS is read like SAT, as a timed path of one core cycle into the
read data register, so a bit set at the edge that loads the read data is seen
by the next read. A read held together with a STATUS write returns the value
after the clear, because the AXI side performs the write first. The interface
document gives these outcomes at the ports (section "Clip status").

ID is a constant. Its revision field [15:8] comes from ``ceq_revision``,
which drives each bit from a tie cell of its own (``sg13g2_tiehi`` for a 1,
``sg13g2_tielo`` for a 0), instantiated as
``u_axi_regs.u_revision.g_bit[i].g_high.u_tie`` or ``g_low.u_tie``. Synthesis
keeps these cells, so the read multiplexer takes the revision as eight nets
and does not fold the value into its logic. A metal-only release changes the
revision by moving a bit's connection from its tie cell to a tie cell of the
other polarity.

Each reset is captured at its port, and the other domain takes a registered
copy of it. The request toggles, their detectors and the pending request state
are cleared on both sides by either reset. The AXI side answers a request
that is pending when it sees the core reset with SLVERR. The readies and
valids of the AXI4-Lite port take the reset inputs themselves, ahead of their
port registers, so that they act at the first edge that samples a reset:
``s_axi_bvalid`` and ``s_axi_rvalid`` take ``s_axi_aresetn``, and the
readies take ``s_axi_aresetn``, ``rst_n`` and the core reset's port register,
which covers an ``axi_clk`` edge that follows a ``clk`` edge at which
``rst_n`` was sampled low (interface document, section "Resets").

Clock gating
------------

Every clock gate is a ``ceq_clock_gate``, whose test enable is ``scan_en``.
Every gate enable includes the reset of its domain, so that a synchronous
reset reaches the registers behind a closed gate. The gates are of two kinds.
Each coefficient register-file entry, each error register set and each byte
of the saturation counts has its own gate, opened for a write or a count. The
read pipeline is gated by stage, so that a stage loads only in the cycles that
carry data of a read of the schedule:

============================ ========== ====================== =========================
Group                        Load edge  Enable                 Open in a chip interval
============================ ========== ====================== =========================
capture registers of bank b  1          bank b was read         reads of bank b
gather registers             2          a read was made         32 of 40.36 cycles
lane input and operand       3          a read was made         32 of 40.36 cycles
lane products                4          a read was made         32 of 40.36 cycles
lane sums                    5          a read was made         32 of 40.36 cycles
lane delta                   6          an update read          16 of 40.36 cycles
============================ ========== ====================== =========================

A read is a filter or update slot whose cluster is enabled (update slots only
with adaptation on for the carrier). A window of 16 samples takes four or five
of the eight banks, so each bank's capture registers load in about half of
the cycles. In every other cycle a stage holds its last value, and the stages
behind it see no change. No stage is read in a cycle in which it holds: the
reduction adds a window only when the window's read was made, and a
coefficient is written only from the delta of an update read.

The enables are registers of the scheduler (``capture_enable``, and bits of
the read pipeline for the other stages), so each enable has a whole cycle
from its register to the gates, less the early clock of the gate. Each lane
has its own four stage gates, placed by the tree builder beside the lane's
registers, and the enables are broadcast to the lanes like the other lane
controls. The enable pins of the gates are timed by clock-gating setup and
hold checks. Their test enable is ``scan_en``, a static test signal whose
change between shift and capture is not timed, as the integration notes
state.

The coefficient write data must not change without a write, because a
register behind a closed gate still draws power when its D input toggles.
The write data is formed from the delta register and the entry that
``update_cluster`` selects. Both now hold between update writes: the delta
stage is gated, and ``update_cluster`` is a register of the scheduler that
loads only for an update read. The cluster, antenna and rotation fields of
the read pipeline move on only with a slot that uses them, so the lane
controls hold as well. Between update passes the write data changes only
after the last write of a pass, once, and at an AXI write.

Within a pass the write data still changes at every write. The register file
therefore passes it to its entries in four groups of four, and a group's
data is held at zero except in a cycle that writes one of its entries. An
entry's D inputs then change at the writes of its own group only, four times
in a pass in cluster order, and once more when the group's data returns to
zero.

Two more inputs are held for the same reason. The lane's shifter takes the
sums only in cycles that load the delta, and sees zero otherwise, so the
filter sums reach neither it nor the delta registers. The error unit's chip,
error, shift-count and broadcast registers load only with their valid bits,
so the wires to the chip buffers and the broadcast to the lanes' error sets
change once per chip and carrier.

In shift mode ``scan_en`` opens every gate, so every register shifts at every
edge. Assertion-only state (the flags that wait for the first core reset) is
left out of synthesis.

The spare clock gates that the layout adds (section "Spare cells") are the
exception to the reset rule. Each is enabled by a spare register whose data
input is tied low, so after the first edge the spare registers behind it see
no functional clock edge. A fix that puts one of these gates to use must bring
the domain's reset into its enable.

Transition limits
-----------------

Both modes limit the transition time to 1.0 ns at every pin and to 0.3 ns at
every pin of the clock trees. The scan shift mode keeps the functional values,
since it times the same wires.

The values follow from the core clock's period (6.4516 ns) and the slow corner
(1.08 V, 125 C) of the kit's Liberty. The standard cells are characterized for
input transitions up to 2.507 ns, which is also their own limit, and the
memories up to 0.595 ns at every input and clock pin, which is theirs. Nearly
every register is the single-strength scan register ``sg13g2_sdfrbpq_1``,
whose setup time grows with the transition at its data input:

=================== ============
Transition at D     Setup time
=================== ============
0.019 ns            0.34 ns
0.516 ns            0.51 ns
1.0 ns              0.59 ns
1.263 ns            0.64 ns
2.1 ns              0.74 ns
2.507 ns            0.78 ns
=================== ============

Each figure is the worse of a rising and a falling input, at a clock
transition of 0.019 ns, and those at 1.0 and 2.1 ns are interpolated in the
table.

Without a limit of its own, the layout of release 1.0 let data transitions
reach 2.12 ns, a third of the period, on a wire into a lane register, where the
setup time is 0.69 ns (T11). The limit of 1.0 ns, about a sixth of the period,
holds the setup time to 0.59 ns, 0.25 ns above that of the sharpest edge. The
memories' 0.595 ns would save another 0.08 ns, but release 1.0 has four times
as many pins over 0.6 ns as over 1.0 ns at the slow corner (9,958 against
2,310, T11), and the layout's repair keeps 40% of a limit in hand, so it would
buffer towards 0.36 ns. The memory pins keep their 0.595 ns from their
Liberty.

The clock-path limit of 0.3 ns is under 5% of the period and half of the
memories' limit at their clock pins. A clock transition of 0.3 ns lengthens a
register's clock-to-output by 0.12 ns (from 0.39 to 0.51 ns at 23 fF) and its
hold time by up to 0.09 ns against the sharpest edge, so the spread of launch
times between the leaves of one tree stays within the setup uncertainty of
0.19 ns.

The clock trees are built to meet the limit at the slow corner. An own check
(``make check-clock-slew``) traces both trees on the final layout from their
clock ports through buffers, inverters and clock gates to the clock pins of
the registers and memories, reads the transition at each of their pins at the
slow, typical and fast corners in both modes, with the extracted parasitics of
the hand-off views, and fails where one is over the clock-path limit of the
mode's constraints.

Reset distribution
------------------

``rst_n`` is captured by one register at the port and then by a second stage
of registers, one for each unit, so that no single register drives the whole
core. The core reset thus acts from the second edge after ``rst_n`` is sampled
low. The minimum lengths of the interface document count both stages.

Scan
----

Every register is a scan register. Chains are stitched by placement after the
first global placement, each chain within one clock, with at most 800
registers a chain. The first synthesis at 16 lanes gave 16,529 registers on
``clk`` and 220 on ``axi_clk``, so the block has 21 chains of ``clk`` and one
of ``axi_clk``, 22 in all. In shift mode both clocks run at 25 MHz.

The saturation counts add 36 registers on ``clk``, and the layout adds spare
registers (section "Spare cells"). The scan ports fix the count at 22 chains,
so every register, the spare registers included, must fit in them at 800 a
chain, with one clock in each chain. Release 2.0 has 16,785 registers on
``clk`` (200 of them spare) in 21 chains of 799 or 800, and 236 on ``axi_clk``
(16 spare) in one chain, so the ``clk`` chains have 15 places left and the
``axi_clk`` chain 564 (run SP01). A further spare register on ``clk`` beyond
those 15 needs another scan port in the RTL.

Release 2.2 keeps the 22 scan ports at 12 lanes. It has 13,563 registers on
``clk`` (184 of them spare) in 21 chains of 645 or 646, and 236 on
``axi_clk`` (16 spare) in one chain, so its ``clk`` chains have 3,237 places
left (run P03).

Floorplan
---------

The core is sized for 56% utilization of standard cells and macros at first
synthesis, at 1.6:1, wide east-west. The macros take 0.60 mm2 as drawn (eight
delay-line macros of 784.48 x 64.36 um and two chip buffers of 702.83 x
136.97 um). Synthesis at 16 lanes gives 1,586,010 um2 of cells, so cells and
macros take 2,182,456 um2 and the core needs 3,897,243 um2, which is 2,497.1
x 1,560.7 um at 1.6:1. Snapped to the rows and sites this is a core of
2,496.5 x 1,557.4 um (56.1%) and, with the margin for the supply rings' pins,
a die of 2,517.7 x 1,583.6 um (3,987,120 um2). This die outline is fixed at
RTL freeze and holds for every release at 16 lanes. Release 2.2 derives an
outline of its own in the same way from its synthesis at 12 lanes, and its
floorplan is derived again by the same scripts (section "Release 2.2"). The
figures of this section are those of the 16-lane layout.

The delay-line macros are in the north-west corner, in four pairs. In each
pair the upper macro faces south and the lower one is mirrored to face north,
so the capture registers of both share the channel between them. The gather
sits east of the delay line, the lanes in two rows east of it with the
reduction spine between the rows, and the error unit at the centre of the
spine. The chip buffers are placed R0 along the north edge, pins facing south
into the core, with the despreader pins between them. The writer, scheduler
and tap allocator are south of the delay line. The searcher sample bus keeps
to a corridor along the south band, clear of the gather and the spine. The
AXI4-Lite registers sit in the south band near their pins.

The outline is given to the flow as the die and core of RTL freeze, not as a
utilization, because later RTL keeps it. The floorplan script places the
macros, their channels and the pins, holds the gather to a band 98.4 um wide
along the delay line's east side, and gives each lane, the reduction and the
error unit an area of its own (a region and a group). A lane's cells are found
by query: the registers, clock gates and tie cells named ``g_lane[j].u_lane``,
and, since synthesis flattens the logic, every logic cell that lies in the
fan-in or fan-out of that lane's cells and of no other lane's. The 6,157 cells
that serve several lanes (the adder tree's first levels and the decoding of
the scheduler's and the register block's broadcasts) belong to no lane. The
reduction and the error unit take the rest of the fan-in of their registers
that feeds no other unit.

At 16 lanes, lane j stands in row j div 8 (row 0 north of the spine) and
column j mod 8, counted from the gather band:

================ ============================================================
Item             Value
================ ============================================================
Lane cells       93,300 um2 on average before placement: registers and clock
                 gates 50,500, logic 37,100, tie cells 5,700, which placement
                 merges
Lane zone        x 901.0 to 2,507.5 um, east of the gather band; y 18.9 to
                 1,413.7 um, above two rows for the searcher bus corridor and
                 up to the chip buffers' capture rows
Spine            1,606.6 x 49.1 um at y 691.7 um between the rows, holding the
                 reduction (43,700 um2) and the error unit (15,000 um2) at 80 %
                 of its rows, the error unit in the middle (x 1,513.0 to
                 1,895.5 um)
Lane area        200.6 x 669.1 um (the easternmost 202.1 um wide), 177 rows in
                 17 bands of up to ten rows with a free row between them
Utilization      76 % of a lane's banded rows, 70 % of its area
================ ============================================================

During global placement an area admits only its own cells, so the free rows
between a lane's bands hold the cells that serve several lanes next to it. The
groups are released after global placement, and their regions stay in the
layout. Repair and the clock tree then place buffers next to their loads,
which a group would keep out, and later steps move cells by a few
micrometres. The floorplan check holds at least 95 % of each lane's named cell
area inside its area.

The arrangement follows from the wires that reach every lane. The gather's
256 sample bits cost the same in any arrangement of the zone, 206 mm or 803 um
a bit, since the lanes' mean distance from the band is half the zone's width.
The 34 bits of error and shift counts leave the middle of the spine for all 16
lanes. In two rows of eight every lane meets the spine, and a tree to the
lanes' centres takes 3.8 mm a bit (129 mm), against 5.8 mm (198 mm) in four
rows of four, whose outer rows lie a lane away from the spine. The 42 sum bits
of each lane reach the spine over 224 mm in either arrangement. Built by the
same flow from the same netlist, two rows of eight also routed with fewer
overflowing tracks at global route (1,400 against 2,475) and less wire (9.68 m
against 10.17 m), run F11.

================ =========================================
Edge             Pins
================ =========================================
west             ``fe_*``, ``sbus_in``
east             ``sbus_out``, ``ps_*``
north            ``desp0_*``, ``desp1_*``
south            ``s_axi_*``, clocks, resets, ``scan_*``
================ =========================================

Signals use Metal1 to Metal5. The power grid has Metal1 rails, Metal5 straps
over the core and the macros (which cross the macros' Metal4 supply pins), and
TopMetal1 straps, which are the block's supply pins. TopMetal2 is left to the
chip.

Spare cells
-----------

Release 2.0 carries spare cells, so that a later fix can be made in the metal
layers alone. They stand in clusters, and every cluster holds the same cells,
chosen for what a fix of this design needs: register bits with reset and
scan, an enable for them, small gates for control logic, a strong buffer for
a long wire, and antenna diodes, so that a fix never needs a new cell for an
antenna repair. Release 2.2 carries the same clusters by the same plan, 50 of
them at 12 lanes (section "Release 2.2"). The figures below are those of
release 2.0.

====================== ===== ========== ==============================================
Cell                   Count Area (um2) Use in a fix
====================== ===== ========== ==============================================
``sg13g2_sdfrbpq_1``   4     254.0      register bits with reset and scan
``sg13g2_slgcp_1``     1     30.8       clock gate of the four flops, whose GATE
                                        becomes the enable of a new register
``sg13g2_nand2_1``     2     14.5       two-input gates, inverting
``sg13g2_nor2_1``      2     14.5       two-input gates, inverting
``sg13g2_and2_1``      1     9.1        two-input gates, non-inverting
``sg13g2_or2_1``       1     9.1        two-input gates, non-inverting
``sg13g2_a21oi_1``     1     9.1        enable and reset muxing, compare trees
``sg13g2_o21ai_1``     1     9.1        enable and reset muxing, compare trees
``sg13g2_inv_1``       2     10.9       inverters
``sg13g2_mux2_1``      1     18.1       multiplexer
``sg13g2_xor2_1``      1     14.5       counters and comparators
``sg13g2_xnor2_1``     1     14.5       counters and comparators
``sg13g2_buf_8``       1     23.6       buffer for a long wire
``sg13g2_antennanp``   2     10.9       antenna diodes, unconnected
``sg13g2_tiehi``       1     7.3        holds the four reset pins
``sg13g2_tielo``       4     29.0       hold the other 32 inputs, eight each
====================== ===== ========== ==============================================

A cluster holds 26 cells and 479.0 um2 of cell area. It is placed as a block
two flops wide (33.6 um) and four rows high (15.12 um), 94 % filled. The four
flops take two rows, and the other cells are packed into the other two. Every
tie cell drives at most eight inputs, the library's fanout limit, so the
cluster needs one tie-high cell for the flops' RESET_B and four tie-low cells
for the 32 other inputs: the flops' D and the 28 inputs of the logic cells.
The outputs of the logic cells are left open.

Clusters
~~~~~~~~

Release 2.0 has 54 clusters: 1,404 cells, 216 flops and 25,866 um2, which is
1.2 % of the 2.18 mm2 of standard cells of the final layout, 1.6 %
of the 1.59 mm2 that synthesis gives. The clusters
follow the data flow. Control logic changes most often, so the clusters are
densest round the error unit, the registers, the scheduler and the tap
allocator.

==================== ======== =========== ==============================================
Unit                 Clusters Clock       Lower-left corners (um)
==================== ======== =========== ==============================================
Error unit           4        ``clk``     on the spine, x 1,533, 1,681, 1,782, 1,880
AXI4-Lite registers  4        ``axi_clk`` south band, (842, 79), (851, 197), (1,197,
                                          117), (1,539, 110)
Core registers       3        ``clk``     (834, 287), (1,298, 397), (1,783, 242)
Scheduler            4        ``clk``     (488, 593), (839, 575), (1,345, 665), (1,040,
                                          1,108)
Tap allocator        4        ``clk``     (631, 208), (752, 367), (574, 393), (662, 495)
Reduction            3        ``clk``     on the spine, x 964, 1,135, 2,294
Gather               2        ``clk``     in the gather band, (857, 760), (867, 1,383)
CPICH units          2        ``clk``     (735, 110), (735, 166)
Writer, delay line   3        ``clk``     (258, 215), (283, 541), and (803, 1,217) at
                                          the channel mouths
Chip buffers         2        ``clk``     (1,550, 1,402), (2,164, 1,300)
Searcher bus         1        ``clk``     (479, 45)
Lanes                16       ``clk``     one at the centre of each lane, y 1,017 to
                                          1,021 in the north row, 393 to 401 in the
                                          south row
Open area            6        ``clk``     (44, 45), (2,083, 45), (2,440, 79), (44,
                                          420), (1,243, 1,338), (2,440, 1,399)
==================== ======== =========== ==============================================

The clusters are placed after the first global placement, before the chains
are stitched. Each unit is found by the names that its registers, clock gates
and tie cells keep, and its clusters go to the centres of a weighted k-means
over the placed positions of those cells, started from the weighted quantiles
along the unit's longer side. Each cluster then takes the free run of four
rows nearest to its centre, clear of fixed cells, of the blockages (the
delay-line channels among them) and of a band of nine rows along every edge
of the core, where the port buffers stand up to eight rows deep. The six
clusters of the open area are placed one at a time where the free rows lie
farthest from any cluster. After them every point of a 20 um grid over the
free rows lies within 357.5 um of a cluster, measured along the axes.

Every spare cell is placed FIXED before the main global placement, and keeps
its master, place and orientation through repair, clock tree synthesis,
routing, the post-route ECO stage and fill. The logic cells, ties and diodes
are also marked dont_touch. The flops and the gate are not, because the tree
builder stops at a register marked so, and their fixed place holds them.

Clocking and scan
~~~~~~~~~~~~~~~~~

The gate of each cluster has CLK on ``clk`` (on ``axi_clk`` in the four
clusters of the register block), SCE on ``scan_en`` and GCLK on the four
flops of its cluster. The gate is a sink of the clock tree from clock tree
synthesis on, because the tree fills its leaves to the fanout limit of 8 and
a new leaf sink cannot be added in metal later. Its GATE is driven by the Q of
the cluster's first flop. A gate enabled by a tie cell would be closed for
good in the functional mode, and timing would then find no clock at the flops
and report them unclocked. Since every D is tied low, the gate opens after
power-up for one edge at most, which loads 0 into all four flops, and then
stays closed, so the spare flops draw no clock power in the functional mode.
In shift mode SCE opens the gate and the flops shift with their chain. On the
sustained workload the spare cells draw 0.16 mW, nearly all of it at the clock
pins of the 54 gates, of the block's 133.49 mW (sign-off power check, run SP01).

The spare flops are scan flops with RESET_B tied high and D tied low, and
the chains are stitched by place with them. The block has 17,021 flops, 216
of them spare: 16,785 on ``clk`` (200 spare) in 21 chains of 799 or 800, and
236 on ``axi_clk`` (16 spare) in one chain. A chain holds at most 800 flops
of one clock, so the ``clk`` chains have 15 places left and the ``axi_clk``
chain 564, and a 16th further flop on ``clk`` needs another scan port (section
"Scan"). A fix that takes a spare flop leaves it on its chain, so the chains
keep their lengths.

Reach
~~~~~

A fix that uses a spare gate adds the gate and the wires to it and back. The
cost was measured on the final layout of run SP01 at the slow corner
in the functional mode, with the hand-off parasitics, on the single-input
stages of ``sg13g2_inv_1`` that have one load and wires of similar length on
both sides, from the driver's output to the load's input:

==================== ====== =========== ==============
Wire on each side    Stages Median (ns) Range (ns)
==================== ====== =========== ==============
40 to 100 um         23     0.19        0.14 to 0.28
100 to 200 um        20     0.33        0.28 to 0.52
200 to 300 um        21     0.49        0.29 to 0.57
300 to 450 um        5      0.55        0.50 to 0.59
==================== ====== =========== ==============

A spare gate within 200 um of both ends of the wire that it cuts into thus
costs about 0.33 ns, within the 0.2 to 0.33 ns that the plan allowed, and one
250 um away on each side about 0.5 ns. Longer wires take the cluster's
``sg13g2_buf_8``. The worst setup slack at the register data pins of each
unit, at the slow corner in the functional mode, and the distance from its
named cells to the nearest cluster are:

==================== ========== ==================
Unit                 Slack (ns) Nearest cluster
==================== ========== ==================
Error unit           0.555      within 98 um
AXI4-Lite registers  1.376      within 277 um
Core registers       0.209      within 273 um
Scheduler            0.716      within 225 um
Tap allocator        0.516      within 165 um
Reduction            0.228      within 211 um
Gather               0.884      within 245 um
CPICH units          2.077      within 97 um
Writer               0.892      within 251 um
Delay line           0.387      within 964 um
Chip buffers         0.328      within 362 um
Searcher bus         2.013      within 227 um
Lanes                0.333      within 358 um
==================== ========== ==================

The error unit, the AXI4-Lite registers, the scheduler and the tap allocator
keep more slack on every path than the median cost of a spare 200 to 300 um
away (0.49 ns). The core registers do not: their worst path, the read data of
the core registers (``u_core_regs.ack_rdata``), keeps 0.209 ns, so a fix on
that path needs a spare within about 100 um of both ends. The reduction
(0.228 ns) and the lanes (0.333 ns) keep no more than the cost of a spare 100
to 200 um away on their worst paths. The spare map gives the slack near each
spare.

The distance is measured on the placed layout from the centre of each named
cell of a unit to the centre of the nearest cluster, along the axes. The
floorplan check holds each unit of release 2.0 to the distance measured here
with a tenth added, rounded up to 25 um: error unit 125 um, AXI4-Lite
registers 325, core registers 325, scheduler 250, tap allocator 200,
reduction 250, gather 275, CPICH units 125, writer 300, delay line 1,075,
chip buffers 400, searcher bus 250 and lanes 400. The delay line's capture flops stand in the channels,
which hold no spare cell, so a fix there reaches a cluster at the channel
mouths, up to 964 um away.

Names
~~~~~

A spare cell is named ``spare_<cluster>_<kind><n>``, and ``spare_<cluster>_gate``
for the gate. A cluster is named after its unit and a number: ``error0`` to
``error3``, ``registers0`` to ``registers3``, ``core0`` to ``core2``,
``scheduler0`` to ``scheduler3``, ``allocator0`` to ``allocator3``,
``reduction0`` to ``reduction2``, ``gather0`` and ``gather1``, ``cpich0`` and
``cpich1``, ``writer0`` to ``writer2``, ``chip0`` and ``chip1``, ``bus0``,
``lane0`` to ``lane15`` after the lane's number, and ``grid0`` to ``grid5`` in
the open area. The kinds are ``flop0`` to ``flop3``, ``nand``, ``nor``,
``and``, ``or``, ``aoi`` (``sg13g2_a21oi_1``), ``oai`` (``sg13g2_o21ai_1``),
``inv``, ``mux``, ``xor``, ``xnor``, ``buf``, ``diode``, ``tiehi0`` and
``tielo0`` to ``tielo3``. The gated clock is the net
``spare_<cluster>_clock``, the gate's enable ``spare_<cluster>_enable``, and
the ties drive ``spare_<cluster>_high0`` and ``spare_<cluster>_low0`` to
``spare_<cluster>_low3``.

Revision ties
~~~~~~~~~~~~~

ID [15:8] is driven by eight tie cells in ``ceq_revision``, one for each bit,
so a metal-only release can change the revision by moving a bit's connection
to a tie cell of the other value. The floorplan's tie repair would replace
every tie cell by one for each load, named after the load, and with it none
of the eight kept its name (tried on the synthesized netlist of release 2.0).
The eight are therefore marked dont_touch, with their nets, before that
repair, and keep their names through the flow. In the final layout of
run SP01 they stand by the register block:

================================================= ============ ======================
Cell                                              Master       Place (um)
================================================= ============ ======================
``u_axi_regs.u_revision.g_bit[0].g_high.u_tie``   tiehi        (761.76, 94.50) FN
``u_axi_regs.u_revision.g_bit[1].g_low.u_tie``    tielo        (806.40, 226.80) S
``u_axi_regs.u_revision.g_bit[2].g_low.u_tie``    tielo        (779.04, 226.80) FS
``u_axi_regs.u_revision.g_bit[3].g_low.u_tie``    tielo        (785.28, 230.58) N
``u_axi_regs.u_revision.g_bit[4].g_low.u_tie``    tielo        (792.48, 230.58) N
``u_axi_regs.u_revision.g_bit[5].g_low.u_tie``    tielo        (780.48, 230.58) N
``u_axi_regs.u_revision.g_bit[6].g_low.u_tie``    tielo        (802.56, 219.24) S
``u_axi_regs.u_revision.g_bit[7].g_low.u_tie``    tielo        (1,016.16, 177.66) FN
================================================= ============ ======================

The floorplan check holds the spares to the cluster table above (count and
kinds in every cluster, the clusters by unit and one for each lane), every
input tied within its cluster or on its scan data, scan enable, clock or
enable net, every logic output open, the flops on the chains and behind
their cluster's gate, the gate on its unit's clock and ``scan_en``, every cell
fixed, no spare in a macro channel (the space between two macros less than
100 um apart) or in the rows of the port cells, the reach of each unit, and
the eight revision ties under their names, each driving one load of its own.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only release changes Metal1 to Metal4 and Via1 to Via3, and no other
mask. The front-end layers and the contacts stay as they are, so no cell is
added, removed, moved or resized, and the router's antenna diode insertion,
timing repair, filler placement and detailed placement are not run. Via4,
Metal5, TopVia1 and TopMetal1 stay too, and so do the Metal1 rails, so the
power grid, the supply pins and the static drop are those of the base
release, and the long wires that run on Metal5 are kept. The signal pins on Metal2 and Metal3 keep their
shapes. The block draws no metal fill (fill is the chip's), so nothing but
the changed wires is drawn again.

* Resets. RESET_B of a spare register is an asynchronous clear, and the
  block's resets are synchronous, so RESET_B stays on its tie cell. A fix
  brings the reset into the register's data input (an ``and2`` with the
  active-low reset for a reset value of 0, an ``or2`` with the active-high
  reset for 1) and into the gate's enable, as every functional register has it.
* Enables. The four registers of a cluster share its gate and load on one
  condition. A fix with two load conditions takes two clusters, or ties the
  gate open and holds each register through the ``mux2``. Two sticky bits
  load on two conditions (each on its own event and clear), so release 2.1
  puts them in two clusters.
* Status bits. A status bit added in metal is cleared by writing 1, as the
  existing ones are. A bit cleared by a read needs a new crossing and waits
  for a base revision. No new register address can be made, because synthesis
  folds the address decode and the error response, and a compare can be made
  against a constant or a register that the layout already has.
* Read path. Synthesis folds a read bit that is constant in the RTL out of
  the read multiplexer (STATUS [7:3] in release 2.0), so a new bit is read
  through a term of its own in the D logic of its ``s_axi_rdata`` register,
  built from a ``registers`` cluster. The term is gated by the decode of a
  read of its register and by the strobe that loads the read data, because
  without them the bit would show in reads of other registers. A status bit
  thus takes a cluster of the unit that holds it and logic in a
  ``registers`` cluster, not one cluster alone.
* Nets. A fix reads the nets that it taps and cuts (events, resets, decodes
  and read selects) from the netlist of the base release before it chooses
  its clusters, because the RTL does not show which of them synthesis kept.
* Pins. The outputs of the spare cells had no load when the base release was
  routed, so its wires may cover them. Before a fix is made, the router is
  asked for a way into every signal pin of every cluster with all wires of the
  base held, and the cells whose pins it cannot reach are passed over. In
  release 2.0, 98 pins were shut in this way, most of them outputs of ``inv``,
  ``or2``, ``and2`` and ``mux2`` cells and 7 diodes (run E06).
* Routing. Only the nets whose connections change are routed again, by
  branches added on Metal2 to Metal4 from pins or existing segments and by
  segments cut on Metal1 to Metal4. Every other wire is kept, the clock wires
  included. The router's incremental route removes the whole wire of a
  changed net and may move its neighbours, which would change Metal5 where a
  long net runs on it, and a moved clock wire can spend the hold slack at the
  fast corner (0.040 ns in release 2.0, run SO16), which a metal-only release
  cannot repair. The number of nets routed again must not exceed the number
  of nets whose connections change.
* Timing. A spare register is clocked after the other registers of its leaf
  by the gate's delay (about 0.23 ns at the slow corner, 0.09 ns at the fast
  one). A spare gate that drives a register's data over more than 300 um
  reaches the transition limit sooner, and the register's setup time grows by
  up to 0.25 ns, so such a leg takes the cluster's ``sg13g2_buf_8``.
* Antennas. The cluster's diodes serve the inputs of its own cells. An input
  of an existing cell that a fix connects anew is protected by a jump to a
  higher layer next to it.
* Revision. A move of a revision bit leaves the names of the tie cells as
  they are, so the revision is read from the nets, not from the names.
* Equivalence. A spare that a fix uses keeps its ``spare_`` name, so the
  metal-only release pairs it with its register of the changed RTL by name.
* Power. The gates' clock pins are sinks of running leaves and draw about
  0.16 mW in all (run SP01). A fix that clocks its registers only at its
  events adds little, and release 2.0 keeps 1 mW in hand for it (section
  "Release 2.0").

The spare map, a hand-off view beside the LEF, gives for each spare its
name, cell, cluster, place, the tie of each input, and the setup slack of the
paths near it. The integration notes describe it. The slack near a spare is
not the slack at the endpoint that a fix cuts: a fix reads that endpoint's
slack from the release's timing before it is made.

RTL freeze
----------

The RTL was frozen at commit 9ce2e65, on which the first whole sign-off runs
were made. A later change of the RTL needs a reason from a report, a review or
a failing test, and the die outline above stays as it is. Release 1.1 changed
the RTL to gate the read pipeline and hold the coefficient write data
(section "Clock gating"), and release 2.0 takes in the saturation counts and
the revision of release 1.2. Release 2.1 leaves the RTL of release 2.0 as it
is and states its change as a patch (section "Release 2.1"). Release 2.2
leaves that RTL as it is too. Its lane count and the stimulus of one test
case are patches applied after those of release 2.1, and its outline follows
from its own synthesis (section "Release 2.2"). Release 2.3 states its change
as a patch in the same way, applied after those of release 2.1 and before
those of the derivative (section "Release 2.3").

Release 1.2
-----------

Release 1.2 added the saturation counts (SAT at 0x0018) and the revision in
ID [15:8] to release 1.1. The layout of release 1.1 was frozen, so the change
was made as an ECO on its routed database. The RTL, model, testbench and
vector changes stood as patches that the build applied to a copy, and the
logic cones of the new and changed registers were copied from a synthesis of
the patched RTL into the routed database. No cell of release 1.1 moved or
changed size. The new registers joined the existing scan chains, and the
counter clock gates and the event and carry registers were connected to
leaves of the core clock tree that had room under the fanout limit.

Release 1.2 rebuilds from its own commit, 210e579, as releases 1.0 (9a085f7)
and 1.1 (81c978c) do from theirs. The ECO found few clock-tree leaves with
room and few free sites beside the error unit, and release 1.2 met the power
limit of 134 mW by 0.17 mW only (133.83 mW, run E03). Release 2.0 therefore
plans spare cells into the floorplan and keeps power further below the limit.

Release 2.0
-----------

Release 2.0 is the next base revision of the block, a new layout of every
layer. Its RTL, model, testbench and vectors carry the function of release
1.2 as their own, so the layout is built by the flow from a synthesis of that
RTL, with no ECO on an older database. The ports, registers, timing at the
ports, die outline and every target of release 1.2 stay as they were, and ID
keeps revision 1 (interface document, "Release history").

The floorplan adds spare cells, so that a later fix can be made in the metal
layers alone, on the base layers of release 2.0. The section "Spare cells"
under "Floorplan" describes their clusters, the spare registers and their
clock gates, the antenna diodes and the spare map of the hand-off. A
metal-only release also raises the revision, by moving connections of
``ceq_revision`` (section "Registers and crossings").

The post-route ECO stage times and repairs the routed layout on parasitics
equal to those that sign-off extracts, at each corner. The slack that it
leaves is then the slack that sign-off measures, and a metal-only fix starts
from that slack.

Power on the sustained workload, at the typical corner, must be at most
134 mW, the specification's limit. Release 2.0 itself is held to 133 mW, so
that a metal-only fix has 1 mW in hand for the spare cells that it connects
and their wires.

Release 2.1
-----------

Release 2.1 adds two sticky status bits, STATUS [3] CLIP0 and STATUS [4]
CLIP1 (section "Registers and crossings"), and raises the revision in
ID [15:8] to 2, so ID reads 0xCE01_0210 at 16 lanes. The ports, the timing at
the ports, the die outline, every other register and every target of release
2.0 stay as they were.

It is the first metal-only release. The change is made on the routed database
of release 2.0, which make rebuilds from the locked RTL and constraints with
the unchanged flow scripts, and whose final DEF must equal that of release
2.0 before the change starts. Only Metal1 to Metal4 and Via1 to Via3 change
(section "Using the spares"). Every cell keeps its master, place and
orientation, and the pins, their order, the outline, the clock tree, Via4,
Metal5, TopVia1 and TopMetal1 are those of release 2.0. The spare flops that
the fix uses stay on their chains.

The fix is made of these parts:

================== =================================================== ==============================
Part               Made with                                           Spare cells
================== =================================================== ==============================
CLIP0 register     a spare flop on ``clk``, its cluster's clock gate,  ``core0``: flop1, gate, nand0,
                   and logic cells of the cluster for the enable, the  nand1, nor0, inv0, mux0, diode0
                   clear and the reset
CLIP1 register     the same, in a second ``clk`` cluster, whose        ``allocator1``: flop1, gate,
                   ``sg13g2_buf_8`` drives the read leg                nand0, nand1, nor0, and0, buf0,
                                                                       diode0
Clip events        the error unit's saturation events, each driven to  ``error0``: buf0,
                   its cluster by an ``sg13g2_buf_8`` of an ``error``  ``error1``: buf0
                   cluster
STATUS read        a gated term in the D logic of ``s_axi_rdata`` [3]  ``registers0``: nor0, and0,
                   and [4]                                             mux0, nand0, nand1, inv0
Revision           the loads of two revision tie cells swapped         none
================== =================================================== ==============================

The two registers use spare flops on ``clk``, because a register on
``axi_clk`` would miss every other one-cycle event, and each takes a cluster
of its own, because the two bits load on different conditions (section
"Using the spares"). The gate of each cluster is enabled by the core reset,
the bit's event or the bit's clear, and the flop loads the event AND the
active-low reset, so a reset clears the bit at the same edge as every core
register, an event sets it even in the cycle of a clear, and a clear alone
clears it. The clear of a bit is the clear state of the core registers' request
sequencer AND the bit of the request data, as for the other STATUS bits. The
clusters were chosen by the lengths of their legs from the tapped drivers,
with none over 300 um, and the taps are copies of the reset and of the
request data whose wires stay on Metal4 and below, the inverted copy of
request data bit 3 through the cluster's inverter. The error unit's events lie
on the spine, 1,100 to 1,300 um from the clusters, so each leg is driven by
an ``sg13g2_buf_8`` and ends on the cluster's diode. Where the output of a
cluster's ``and2`` or ``or2`` was covered by wires of release 2.0, the
``mux2`` took its place, with its other input on the cluster's tie cells.

The read multiplexer of release 2.0 has no STATUS term for bits 3 and 4,
because the bits were constant. Each register therefore reaches the read
data register through a term of its own, gated by the decode of a STATUS
read and by the absence of a core access and of the AXI reset, and entered
into the next value that the read data register loads, so the bits show in
reads of STATUS alone. The path from each register to ``s_axi_rdata`` is timed as
one core cycle from ``clk`` to ``axi_clk``, as for the other STATUS bits.

The revision is raised by swapping the loads of
``u_axi_regs.u_revision.g_bit[0].g_high.u_tie`` and
``u_axi_regs.u_revision.g_bit[1].g_low.u_tie``, so the tie-high cell drives
bit 1 and the tie-low cell bit 0. The cells keep their names (section
"Revision ties").

The RTL, model, testbench and vectors of release 2.0 stay in the repository
unchanged, and the lock holds the RTL and the constraints. Every change that
release 2.1 makes to them is a patch in ``eco/eco2/``, which make applies to a
copy in the build folder. The synthesis of the patched copy is the reference
that the netlist of the changed layout is proven equal to, and the patched
testbench runs on the patched RTL and on that netlist. Releases 2.0 and 2.1
rebuild, and ``make signoff`` signs both off with the metal-only stage of
``eco/eco2/``, from commit 53d2621. At the head that stage and its
configuration ``signoff/ceq_top_eco2.toml`` are run by no target, and the
patches of ``eco/eco2/`` are part of the sources of release 2.3.

Release 2.1 has a sign-off configuration of its own, with the limits of
``ceq_top``. It holds the base layers, the pins and their order, the outline,
the clock tree and the layers Via4, Metal5, TopVia1 and TopMetal1 to the final
DEF of release 2.0, and sets goals of no cell added, removed, moved or
resized. Power on the sustained workload must stay within the
specification's limit of 134 mW, and the configuration keeps the goal of
133 mW of release 2.0.

=================================== ================ ================
Figure                              Release 2.0      Release 2.1
=================================== ================ ================
Setup slack, slow corner (ns)       +0.212 (SO16)    +0.212 (SO19)
Hold slack, fast corner (ns)        +0.040 (SO16)    +0.040 (SO19)
Power, sustained workload (mW)      131.48 (SO16)    131.48 (SO19)
Nets whose connections change                        49
Nets routed again                                    49
Masks changed                                        6 (E06)
=================================== ================ ================

The figures of release 2.1 come from runs SO19 and E06. The fix costs 2.7 uW
on the sustained workload, and the masks it changes are Via1, Metal2, Via2,
Metal3, Via3 and Metal4.

Release 2.2
-----------

Release 2.2 is a derivative of the block for a handset that needs no more
than 192 taps. It has the function of release 2.1 at ``LANES`` = 12, so each
of the 16 clusters has 12 taps, in a smaller outline and at lower power. It
is a new layout made by the flow from synthesis on, not a change of an older
database. Release 2.2 rebuilds from commit 53d2621, and at the head the
derivative is built with the change of release 2.3 (section "Release 2.3"),
by the same settings.

Sources
~~~~~~~

The derivative is built from the head's files with the patches of release
2.1 (``eco/eco2/``) and of release 2.3 (``axi_reset/``) applied and then
those of ``lanes12/``, in a copy that ``make lanes12-src`` writes to the
build folder. ``lanes12/lanes.patch`` sets
``LANES`` to 12 in the top module, the testbench and the model.
``lanes12/saturation.patch`` changes the stimulus of the testbench's
saturation case. The copy's model then generates the vectors of every case
at 12 lanes. The RTL, testbench and vectors of the head and the patches of
releases 2.1 and 2.3 stay as they are.

The saturation case drives strong input on each carrier in turn and requires
that more than 20 % and less than 90 % of the chips of each strong stretch
are clipped, and that none of the last 40 chips is. With the stimulus of 16
lanes the case fails its own limits at 12 lanes: carrier 1 clips on 29 of the
180 chips of its strong stretch, under 20 %, and its last clipped chip falls
within the last 40 chips. The patch keeps the case's 16-lane gain, with a
coefficient magnitude of 4000 x 16 / ``LANES`` (5,333 at 12 lanes), and runs
the closing stretch 46 beats longer (400 beats instead of 354). Every check
of the case stays.

The derivative's stages run by the same make rules and scripts as the
16-lane release, in a build folder of their own, with the settings of
``flow/lanes12.mk``, which includes those of the 16-lane release and sets
what differs (``make lanes12-synth`` to ``make lanes12-final``). The scripts find
their objects by query and derive their figures from the core and the lane
count, so no script is copied for the derivative.

Outline
~~~~~~~

Trial synthesis of the patched copy at 12 lanes, with the settings of
release 2.0, gives 76,336 cells (the ten macros included), 13,599 registers
(13,379 on ``clk`` and 220 on ``axi_clk``) and 1,876,231.5 um2, of which the
cells take 1,279,785 um2 and the macros 596,446 um2. Synthesis estimates a
setup slack of +0.18 ns. With the same settings, the patched RTL of release
2.1 at 16 lanes gives 96,633 cells, 16,807 registers and 2,203,707.8 um2
(run S02).

The outline follows from that area at 56 % starting utilization and 1.6:1,
in whole rows of 3.78 um and sites of 0.48 um:

============================= ==============================================
Step                          Value
============================= ==============================================
Core at 56 %                  1,876,231.5 / 0.56 = 3,350,413 um2
Core at 1.6:1                 2,315.3 x 1,447.1 um
Height                        383 rows, 1,447.74 um
Width                         4,826 sites, 2,316.48 um (1.6 times the
                              height, to the nearest site)
Core                          3,353,661 um2, 55.95 % utilization, aspect
                              1.6001
Margins                       10.08 um (21 sites) west and east, 11.34 um
                              (3 rows) south and north
Die                           2,336.64 x 1,470.42 um, 3,435,842 um2, aspect
                              1.589
============================= ==============================================

The die is 86.2 % of release 2.0's 3,987,120 um2. The chip's slot for the
derivative allows at most 3,588,000 um2 at an aspect of 1.58 to 1.62. The
outline stands in the derivative's settings as ``DIE_AREA`` 0 0 2336.64
1470.42 and ``CORE_AREA`` 10.08 11.34 2326.56 1459.08.

Floorplan
~~~~~~~~~

The macros keep their 0.60 mm2 while the core shrinks to 3.35 mm2, so they
take 18 % of the core against 15 % at 16 lanes. The north edge cannot keep
the arrangement of release 2.0, because the delay line, the gather band, both
chip buffers and the despreader pins' gap side by side need a core about
2,463 um wide. The north-west corner is therefore derived again.

The chip buffers stay R0 on the north edge, chip buffer 1 flush east at
x 1,623.36 um and chip buffer 0 at x 761.28 um, both at y 1,319.22 um, with
the despreader pins' gap between them as in release 2.0. The delay line is
784.48 um wide and would reach x 802.12 um with its keep-out, past chip
buffer 0's west edge, so the stack starts below chip buffer 0's keep-out and
capture rows. The stack's top is at y 1,296.54 um, with bank 0's top edge at
1,292.86 um, which is 272.16 um lower than in release 2.0 (1,565.02 um), and
bank 7's bottom edge at 366.66 um. The corner above the delay line, from
(10.08, 1,304.10) to (753.72, 1,459.08) um, opens to the core only through a
slit of 11.24 um beside chip buffer 0, so it is a hard placement blockage.
It takes 115,250 um2, 3.4 % of the core. The four channels keep 90.72 um
(211 nets each), and the write data and the west margin are arranged as in
release 2.0.

The rows under the slit are cut. The capture registers of chip buffer 0's
read pins B_DOUT[0] to B_DOUT[3] therefore stand in the nearest free piece of
their rows, at x 802.56 to 824.64 um, 21 to 57 um from their pins. Every
other capture register lies within 10 um of its pin. The worst placed path
runs from B_DOUT[0] into its capture register, with a setup slack of
+0.375 ns, against +0.398 ns for the worst capture of chip buffer 0 in
release 2.0 (run P03).

The gather band is 77.76 um wide, east of the delay line, and holds the 192
gather registers and 2,717 cells of their logic. The lane zone runs from
x 880.32 um to the core's east edge. Lane j stands in row j div 6 (row 0
north of the spine) and column j mod 6, counted from the gather band:

===================== =========================== ===========================
Item                  Release 2.0, 16 lanes       Release 2.2, 12 lanes
===================== =========================== ===========================
Bank 0, top edge      y 1,565.02 um               y 1,292.86 um
Bank 7, bottom edge   y 638.82 um                 y 366.66 um
Chip buffer 0         (942.24, 1,428.84) um       (761.28, 1,319.22) um
Chip buffer 1         (1,804.32, 1,428.84) um     (1,623.36, 1,319.22) um
Corner blockage       none                        115,250 um2 above the
                                                  delay line
Gather band           98.4 um wide                77.76 um wide
Lanes                 two rows of eight           two rows of six
Lane area             200.6 x 669.1 um, 17 bands  240.96 x 612.36 um (the
                                                  easternmost 241.44 um
                                                  wide), 162 rows in 15
                                                  bands
Lane cells            76 % of the banded rows     69 % of the banded rows
Spine                 1,606.6 x 49.1 um at        1,446.24 x 49.14 um at
                      y 691.7 um                  y 635.04 um
Reduction             43,700 um2                  3,045 cells, 35,139 um2
Error unit            15,000 um2, x 1,513.0 to    1,067 cells, 18,589 um2,
                      1,895.5 um                  x 1,366.56 to 1,839.84 um
Cells serving         6,157                       4,462
several lanes
===================== =========================== ===========================

The chip buffers are given by their lower-left corners, and the lane cells
as a share of the banded rows at the floorplan. The lowered delay line takes
height from the units south-west of the gather band (the writer, the
scheduler, the tap allocator, the CPICH units and the AXI4-Lite registers),
whose rows shrink from 552,002 um2 to 302,482 um2, 45 % less. Each region's
rows are budgeted against the density at which release 2.0 routed. The table
gives the cells by their centres over the rows of each region, at global
placement (run P03) and on the first routed layout (run R02):

======================= =============== =============== =============== ===============
Region                  Placed, 2.0     Placed, 2.2     Routed, 2.0     Routed, 2.2
======================= =============== =============== =============== ===============
Lanes                   72.7 to 74.7 %  67.6 to 69.0 %  77.6 to 82.0 %  62.2 to 75.8 %
Gather band             47.9 %          47.1 %          54.1 %          52.6 %
Reduction               79.7 %          77.1 %          81.6 %          70.8 %
Error unit              86.8 %          86.7 %          90.0 %          78.6 %
South-west units        46.3 %          70.1 %          48.0 %          78.7 %
======================= =============== =============== =============== ===============

Every lane, the gather band, the reduction and the error unit are less dense
than in release 2.0. The south-west units are denser, and the AXI4-Lite
registers and part of the scheduler spill east of them. Global route of the
derivative starts with 937 overflowing tracks, against 2,343 in release 2.0,
and ends with none, on 9.47 m of wire against 12.62 m. Its timing at global
route is +0.283 ns setup at the slow corner and +0.100 ns hold at the fast
corner, against +0.102 ns and +0.100 ns in release 2.0 (run P03).

Pins
~~~~

The pins keep the edges of release 2.0 and, along each edge, its order. The
derivative's first layout, release 2.2, took the places that the pin placer
chose for its outline and put the pins into them in that order, so the
positions along each edge differ from those of release 2.0. Those places
now stand in ``flow/lanes12_pin_places.txt`` (section "Pins" under "Release
2.3"). ``make check-pin-order`` compares the derivative's placed layout with
the 16-lane release's edge by edge. It fails on a copy with two west pins
swapped (``make check-pin-order-bad-input``). The despreader pins stand
between the chip buffers' keep-outs. The west edge
holds 193 pins in 333 um, and its band of port buffers is 74.5 % dense
against 47.4 % in release 2.0. Every data port still drives one cell, within
28.2 um of its pin (run P03).

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare cells follow the plan of release 2.0 (section "Spare cells"), with
one cluster in each of the 12 lanes. The south-west units stand in less
height below the lowered delay line and spread further, so three of the six
clusters of the open area go to them. The counts stand in the derivative's
settings (``SPARE_COUNTS``).

==================== ======== ======== =========== ===========
Unit                 Clusters Clusters Reach limit Reach limit
                     2.0      2.2      2.0 (um)    2.2 (um)
==================== ======== ======== =========== ===========
Error unit           4        4        125         100
AXI4-Lite registers  4        4        325         325
Core registers       3        3        325         325
Scheduler            4        4        250         275
Tap allocator        4        4        200         250
Reduction            3        3        250         250
Gather               2        2        275         275
CPICH units          2        3        125         200
Writer               3        4        300         350
Delay line                             1,075       1,075
Chip buffers         2        2        400         325
Searcher bus         1        2        250         300
Lanes                16       12       400         325
Open area            6        3
Total                54       50
==================== ======== ======== =========== ===========

The 50 clusters hold 1,300 cells and 23,950 um2, 1.42 % of the routed cell
area of 1,684,100 um2 (run SO22), against 1.2 % in release 2.0. The reach
limits of the floorplan check are those of each layout, measured on its
placed layout with a tenth added and rounded up to 25 um. Release 2.0 keeps
its own limits. On the derivative the worst reach is 214 um for the tap
allocator, 162 um for the CPICH units, 312 um for the writer, 271 um for the
searcher bus and 250 um for the scheduler (run P03). The writer's reach is
over the 200 to 300 um on which the cost of a spare was planned (section
"Reach").

The spare flops are on the 22 scan chains, which are stitched by placement
as in release 2.0 (section "Scan").

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports, their timing and the register map are those of release 2.1, and
the revision in ID [15:8] stays 2. Two things differ at 12 lanes. ID reads
0xCE01_020C. Each cluster has taps 0 to 11, and a COEF address with j of 12
to 15 is unused, as any j of ``LANES`` or more is, so it is answered SLVERR
and reads as 0 (interface document, section "Registers").

Sign-off
~~~~~~~~

The derivative is signed off by ``signoff/ceq_top_lanes12.toml``, which
includes its locked limits: the limits of ``ceq_top`` (clocks, port budgets,
static IR drop, layers, throughput and power at most 134 mW), a ceiling of
154,000 cells, twice the twelve-lane estimate, and the chip's slot for the
die (at most 3,588,000 um2, aspect 1.58 to 1.62). It reads the design,
testbench and vectors of the patched copy and the derivative's own netlist
and layout. The configuration sets the project's own bar on size at 1.5
times the estimate of 77,000 cells, 115,500 cells. Its goals hold the die to a width of at most 2,336.7 um and a height of at most
1,470.5 um. The power goal is 105 mW, the first routed figure of 104.01 mW
(run SO22) with 1 mW in hand, rounded to the milliwatt, so that a metal-only
fix of the derivative has the reserve that release 2.0 keeps below the
specification's limit. Three changes of the flow that were tried for a goal
1 mW below the first routed figure did not reach it (run R02).

Figures
~~~~~~~

=============================== ======================= =======================
Figure                          16 lanes                12 lanes
=============================== ======================= =======================
Synthesized cells, settings of  96,633 (S02)            76,336 (S02)
release 2.0, macros included
Synthesized cells, sign-off's   96,623 (SO19)           76,326 (SO22)
count
Registers at synthesis          16,807 (S02)            13,599 (S02)
Cell area at synthesis (um2)    1,607,262 (S02)         1,279,785 (S02)
Placed cells                    128,973 (SO16)          97,546 (SO22)
Routed cell area (um2)          2,163,740 (SO16)        1,684,100 (SO22)
Die (um)                        2,517.7 x 1,583.6       2,336.64 x 1,470.42
Die area (um2)                  3,987,120               3,435,842
Starting utilization            56.1 %                  55.95 % (S02)
Routed utilization, cells and   71.0 % (SO16)           68.0 % (SO22)
macros over the core
Setup slack, slow corner (ns)   +0.212 (SO16)           +0.297 (SO22)
Hold slack, fast corner (ns)    +0.040 (SO16)           +0.058 (SO22)
Power, sustained workload (mW)  131.48 (SO16)           104.01 (SO22), 27.47
                                                        less (20.9 %)
Static IR drop                  0.14 %, 1.73 mV (SO16)  0.13 %, 1.62 mV (SO22)
Throughput (cycles per chip)    34 (SO16)               34 (SO22)
Error loop (cycles)             11, asserted            11, asserted
Searcher bus latency (cycles)   2, asserted             2, asserted
Scan chains                     22, the 21 on ``clk``   22, the 21 on ``clk``
                                of 799 or 800           of 645 or 646
Spare cells                     54 clusters, 1,404      50 clusters, 1,300
                                cells, 25,866 um2,      cells, 23,950 um2,
                                1.2 %                   1.42 %
=============================== ======================= =======================

The 16-lane column gives release 2.0, whose layout release 2.1 keeps, with
the synthesis of release 2.1's patched RTL in S02 and SO19. The routed
utilization counts the cell area of the routed layout and the macros over
the core. The derivative's power splits into 42.67 mW of registers,
18.03 mW of other logic, 16.37 mW of repair and port buffers, 13.54 mW of
clock tree, 7.68 mW of delay-line macros, 4.61 mW of chip-buffer macros,
0.94 mW of clock gates and 0.15 mW of spare cells (run SO22). Its routed
layout has 7.60 m of wire and 57,390 timed endpoints.

``make signoff`` in a clean checkout of commit 53d2621 gave SIGNOFF PASS
for all three configurations with every own check passing (run SO23), the
release run of the derivative gave SIGNOFF PASS (run SO24), and the kit's
extra DRC rules found no marker on the derivative's layout (run D06).

Release 2.3
-----------

Release 2.3 changes the AXI4-Lite port at resets, at 16 lanes and in the
twelve-lane derivative. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low after
the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low, and the
readies after the first that samples either reset low (section "Registers
and crossings", and interface document, section "Resets"). No register, port
or other timing at the ports changes, and ID keeps revision 2, so ID does not
tell release 2.3 from releases 2.1 and 2.2 (interface document, "Release
history").

Sources
~~~~~~~

The head's RTL, testbench and vectors stay those of release 2.0, and the lock
holds them. ``axi_reset/rtl.patch`` gives ``ceq_axi_regs`` the ``rst_n``
input, adds it and ``s_axi_aresetn`` to the readies' next value, and gates the
next values of both valids with ``s_axi_aresetn``. ``axi_reset/tb.patch``
adds the rules of the interface document to the testbench's protocol checker,
which applies them at every ``axi_clk`` edge of every run, and adds the run
``resetedge`` (``axi_reset/design.patch``): a read and a write response held
by the master across a register reset of one ``axi_clk`` cycle, and a COEF
write and a CLUSTER read held valid across a core reset whose first low
sample falls on an ``axi_clk`` edge or between two. The 16-lane sources are
the head's files with the patches of ``eco/eco2/`` and then those of
``axi_reset/``, in a copy that ``make src`` writes to ``build/src``; the
derivative's apply those of ``lanes12/`` after them. ``make
check-reset-unmended`` runs the sign-off command's bench check on the 16-lane
sources without ``axi_reset/rtl.patch`` and passes only when it fails there,
with ``resetedge`` showing both faults (run B02).

Layouts
~~~~~~~

Both layouts are made again by the flow from synthesis on, with the scripts
and settings of releases 2.0 and 2.2, so the mend is timed and repaired by
the flow and every spare cell stays free for a metal-only fix. The new paths
run from ``rst_n`` and ``s_axi_aresetn`` through one gate each into the port
registers of the readies and valids; ``rst_n`` keeps its budget of half the
core period, and its paths to the readies keep +0.865 ns at 16 lanes and
+1.274 ns at 12 (run P04).

Each layout puts every signal pin at the layer and box of the release before
it at the same lane count, from a list in its settings:
``flow/pin_places.txt``, generated from the placed layout of release 2.0,
whose pins release 2.1 keeps, and ``flow/lanes12_pin_places.txt`` from that
of release 2.2 (``PIN_PLACES``). ``flow/pin_places.tcl`` puts them there
before the main global placement, after the pin placer has run. The pin
placer's own places moved 477 of the 618 signal pins at 16 lanes and 196 at
12 for the changed netlists. ``make check-pin-places`` holds the placed
layout to its list, in CI for both layouts, and fails on a copy with two pins
swapped. The outline, the pins and so the abstract's pins of each layout are
those of release 2.1 and 2.2.

The spare clusters follow the plans of releases 2.0 and 2.2. Their reach
limits are measured on each layout with a tenth added, rounded up to 25 um,
as before, since the farthest cells of several units moved by up to a third
between layouts of nearly the same netlist (runs P04 and P05).

The derivative holds the tap allocator's registers and clock gates during
global placement in the area south of the delay line where release 2.2
placed it (``ALLOCATOR_AREA`` in ``flow/lanes12.mk``). Left free, global
placement of the release 2.3 netlist spread the allocator east over the lane
zone, with 9 % more wire than release 2.2 and 1.59 mW more power (run P04).
Two rules of the post-route stage came with that layout (run P05): a clock
net that reaches a load inside a delay-line channel round the macros and
breaks its slew limit there gets a buffer at the channel's mouth for its
loads in the channel, and where setup is met as routed, the power recovery
runs before the slew repair, on the extraction alone. Neither acts on the
16-lane layout, which they leave unchanged.

Build and sign-off
~~~~~~~~~~~~~~~~~~

CI builds both layouts side by side at 8 and 7 threads, takes each through
the post-route stage with the failure rules of the earlier releases, proves
each routed netlist equal to its own RTL, runs the floorplan, pin and early
sign-off checks of both, the lock, design and bench checks of both
configurations, the test and mutant checks of ``ceq_top``, ``make
check-reset-unmended`` and ``make lanes12-bad-rtl``. ``make signoff`` builds
both layouts side by side to GDS, then writes the views of each, runs the
sign-off command and the own checks on it and compares the timing models'
clock-tree paths with the flat block. ``signoff/ceq_top.toml`` now signs off
the 16-lane layout of release 2.3 and ``signoff/ceq_top_lanes12.toml`` the
derivative.

Releases 2.0, 2.1 and 2.2 rebuild, and ``make signoff`` signs off all three,
from commit 53d2621. The metal-only stage of release 2.1 (``eco/eco2/``), its
configuration ``signoff/ceq_top_eco2.toml`` and the mask comparison stay in
the tree and are run by no target at the head; the patches of
``eco/eco2/`` are part of the sources of release 2.3.

Figures
~~~~~~~

=============================== =========== =========== =========== ===========
Figure                          2.1, 16     2.3, 16     2.2, 12     2.3, 12
                                lanes       lanes       lanes       lanes
=============================== =========== =========== =========== ===========
Synthesized cells               96,623      96,546      76,326      76,039
Placed cells                    128,973     130,461     97,546      98,831
Routed wire (m)                 9.94        10.01       7.60        7.79
Setup slack, slow corner (ns)   +0.212      +0.059      +0.297      +0.227
Hold slack, fast corner (ns)    +0.040      +0.040      +0.058      +0.062
Power, sustained workload (mW)  131.48      132.77      104.01      104.08
Clock power (mW)                17.40       17.58       14.59       14.77
Static IR drop (mV)             1.73        1.62        1.62        1.74
Mutants caught, all (%)         100         96.7        100         100
Goals of the configuration      met         met         met         met
=============================== =========== =========== =========== ===========

The figures of release 2.3 come from runs SO25 (16 lanes) and SO29 (12
lanes), those of releases 2.1 and 2.2 from SO19 and SO22. At 16 lanes the
post-route stage's power recovery was taken back, because the core
registers' read data starts under its margin, so the layout keeps the cells
of its setup repair. In the derivative the recovery resized 7,138 cells, and
the worst setup path is the read of chip buffer 0 into its capture register.
One mutant of the read enables, which only adds delay-line reads that no
output uses, survived at 16 lanes in SO25, SO28 and a dry run of CI, where
sign-off's analysis of such reads did not conclude; the same analysis set it
aside at 16 lanes in ``make signoff`` from a clean checkout (SO27, SO30) and
an earlier dry run of CI, and at 12 lanes (SO29, SO30). ``make signoff``
from a clean checkout gave SIGNOFF PASS for both layouts (SO30).
