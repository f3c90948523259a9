Muscadine-CEQ interface
=======================

This document gives everything that is visible at the ports of ``ceq_top``:
the port list, the timing of each interface in clock edges, the register map,
the reset behaviour and the outcome wherever two requests can meet on one
address or resource. The algorithm behind the chips is defined in the
specification (section "Arithmetic").

Edges are rising edges of ``clk`` unless ``axi_clk`` is named. "Sampled at
edge E" means that the input was high (or held the value) just before edge E.
An output "from edge E" changes right after edge E and holds until the next
change.

Parameters
----------

============= ======= ========== ==============================================
Parameter     Default Derivative Meaning
============= ======= ========== ==============================================
``LANES``     16      12         Taps of a cluster, and MAC lanes (6 to 16)
============= ======= ========== ==============================================

The block is built with the default, and the twelve-lane derivative (releases
2.2 and 2.3) with 12 lanes, so that each cluster has taps 0 to 11. ID [7:0]
gives the value. The rest of this document holds at either lane count. The
scan chain count is fixed by the ports below, and is the same in every
release.

Ports
-----

========================== ===== ====== ======== ======================================
Port                       Dir   Width  Clock    Function
========================== ===== ====== ======== ======================================
``clk``                    in    1               Core clock, 155 MHz
``axi_clk``                in    1               Register clock, 77.5 MHz, same root
``rst_n``                  in    1      clk      Core reset, synchronous, active low
``s_axi_aresetn``          in    1      axi_clk  Register reset, synchronous, active low
``fe_valid``               in    1      clk      Front-end beat
``fe_data``                in    64     clk      One sample of each stream
``sbus_in``                in    128    clk      Searcher sample bus, entry
``sbus_out``               out   128    clk      Searcher sample bus, exit
``ps_valid``               in    1      clk      Path message valid
``ps_data``                in    32     clk      Path message
``ps_ready``               out   1      clk      Path message ready
``desp0_rd_en``            in    1      clk      Chip buffer 0 read request
``desp0_rd_addr``          in    8      clk      Chip buffer 0 read entry
``desp0_rd_data``          out   32     clk      Chip buffer 0 read data
``desp0_rd_valid``         out   1      clk      Chip buffer 0 read data valid
``desp0_wr_ptr``           out   8      clk      Chip buffer 0 next entry to be written
``desp1_*``                                      As ``desp0_*``, for carrier 1
``s_axi_awvalid``          in    1      axi_clk  AXI4-Lite write address channel
``s_axi_awready``          out   1      axi_clk
``s_axi_awaddr``           in    16     axi_clk
``s_axi_wvalid``           in    1      axi_clk  AXI4-Lite write data channel
``s_axi_wready``           out   1      axi_clk
``s_axi_wdata``            in    32     axi_clk
``s_axi_wstrb``            in    4      axi_clk
``s_axi_bvalid``           out   1      axi_clk  AXI4-Lite write response channel
``s_axi_bready``           in    1      axi_clk
``s_axi_bresp``            out   2      axi_clk
``s_axi_arvalid``          in    1      axi_clk  AXI4-Lite read address channel
``s_axi_arready``          out   1      axi_clk
``s_axi_araddr``           in    16     axi_clk
``s_axi_rvalid``           out   1      axi_clk  AXI4-Lite read data channel
``s_axi_rready``           in    1      axi_clk
``s_axi_rdata``            out   32     axi_clk
``s_axi_rresp``            out   2      axi_clk
``scan_en``                in    1               Scan shift enable, 0 in functional mode
``scan_in``                in    22              Scan chain inputs
``scan_out``               out   22              Scan chain outputs
========================== ===== ====== ======== ======================================

The AXI4-Lite port has no AWPROT or ARPROT, since the block does not use them.
Every input other than the two resets is captured in a register at the block
edge. The resets also act through gates on ``ps_ready`` and on the readies
and valids of the AXI4-Lite port (section "Resets"). Every output comes from a
register, so no port has a combinational path to another port.

In the RTL the scan inputs drive nothing and the scan outputs are 0. The chains
are stitched after placement and use both clocks, each chain one clock.

Clocks
------

``axi_clk`` is ``clk`` divided by two outside the block. Every rising edge of
``axi_clk`` coincides with every second rising edge of ``clk`` at the pins,
within the pin-to-pin tolerance of 0.15 ns given in the integration notes.
Nothing in the block is asynchronous, and there is no synchronizer. A value
sent from the ``axi_clk`` domain to the ``clk`` domain is seen by two ``clk``
edges. A value sent the other way is held for at least two ``clk`` cycles.

Resets
------

Both resets are synchronous and active low. Let E0 be the first edge that
samples ``rst_n`` low. The port register takes it at E0 and a second stage
spreads it over the core, so the core's registers take their reset values at
E0 + 2 and at every edge while the reset lasts. ``s_axi_aresetn`` has one
register stage, so the configuration registers and the state of the AXI4-Lite
port take their reset values one ``axi_clk`` edge after the edge that first
samples it low. The port's readies and valids act from that edge itself, as
given below.

========================== ======================= ==============================
Reset                      Minimum length          Clears
========================== ======================= ==============================
``rst_n``                  2 ``clk`` cycles        Every ``clk`` register: the
                                                   writer, scheduler, cluster
                                                   table, coefficients, error
                                                   unit, chip buffer pointers,
                                                   status and counters
``s_axi_aresetn``          1 ``axi_clk`` cycle     Every ``axi_clk`` register:
                                                   the AXI4-Lite state and the
                                                   configuration registers
========================== ======================= ==============================

Each reset is carried into the other domain as a registered level. While
either reset is seen, the state of every transfer between the domains is
cleared on both sides.

The AXI4-Lite port takes no transfer while either reset acts. After every
``axi_clk`` edge that samples ``s_axi_aresetn`` low, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are
low, and unless the core reset holds them low, the readies rise at the first
edge that samples it high. After every ``axi_clk`` edge at which ``rst_n`` is
sampled low, or was sampled low at the ``clk`` edge before it, the three
readies are low. A response that the master has not taken when
``s_axi_aresetn`` is sampled low is lost.

A core reset alone (``rst_n``) leaves the configuration registers as they are.
A CLUSTER or COEF access, or a STATUS write, ends with SLVERR and has no
effect on the core if ``rst_n`` is sampled low at the ``clk`` edge before any
``axi_clk`` edge from the one that transfers its first channel to the one at
which its response rises. Reads of the chip buffers are ignored while the core
is in reset, and entries that have not been written since the reset read as
undefined data.

A register reset alone (``s_axi_aresetn``) returns the configuration
registers to their reset values, so adaptation stops. The core keeps its
coefficients and cluster table, and keeps filtering. A core access whose
request has not yet been seen by the core is not performed, and one that the
core has already performed is not undone.

After the core reset ends, the delay line is cleared to zero in 64 cycles.
Let R be the first edge at which ``rst_n`` is sampled high. Front-end beats
sampled at edges up to R + 65 are discarded. The beat sampled at edge R + 66
or later is the first that counts, as sample 0.

Front end
---------

A beat is a cycle with ``fe_valid`` high. It carries one sample of each of
the four streams. Stream s = 2 x carrier + antenna.

============================ ==================================
Bits of ``fe_data``          Content
============================ ==================================
[16s + 7 : 16s]              I of stream s, two's complement
[16s + 15 : 16s + 8]         Q of stream s, two's complement
============================ ==================================

Beats are numbered from 0 after the delay-line clear, and beat n is sample n
of every stream. Beat 2m + 1 completes chip m and raises chip strobe m.

The port cannot be stalled. Beats come every 20.18 cycles on average (7.68 MHz
at 155 MHz). The allowed beat timing is any sequence in which every window of
W consecutive cycles holds at most floor(W / 20) + 6 beats. Within it no word
is lost, and only the overrun rule below drops chips. Beats outside it can
overflow the writer's word queue, which sets ``STATUS.FE_OVERFLOW`` and loses
the words of that group for every stream.

Chip schedule and overrun
-------------------------

Each chip strobe starts one schedule of 34 cycles (slots 0 to 33), or waits
for one. Let strobe(t) be 1 when chip strobe m is raised in cycle t, which is
the cycle after the edge that samples beat 2m + 1. The scheduler has a state
slot(t), which is idle or 0 to 33, and a held flag. At the end of cycle t:

* idle: if strobe(t), slot 0 follows;
* slots 0 to 32: the next slot follows. A strobe is held if nothing is held,
  and is otherwise an overrun;
* slot 33: a held strobe starts (slot 0 follows) and a strobe in this cycle
  becomes the held one; without a held strobe, a strobe in this cycle starts,
  and otherwise the scheduler goes idle.

An overrun drops the new chip: it sets ``STATUS.OVERRUN`` and adds one to
DROPS at the second edge after the edge that samples its beat 2m + 1. A
dropped chip gets no entry in the chip buffers and no update, and the write
pointers do not move for it. Its samples are still stored. Everything that a
chip uses from the time of its strobe (its sample position, its
scrambling-code chip and the power of each stream) is captured at the strobe
and kept with the held strobe.

The first cycle of slot 0 is the schedule's start. The cluster table used by a
schedule is the one in force at its start.

Path searcher
-------------

A message is transferred at an edge that samples ``ps_valid`` and
``ps_ready`` both high. One message can be taken in every cycle.
``ps_ready`` falls at E0 and rises again at R + 1 (section "Resets"), and a
message transferred at E0 is discarded by the core reset.

============ =========== =================================================
Bits         Field       Meaning
============ =========== =================================================
[3:0]        CLUSTER     Cluster k; 0 to 7 carrier 0, 8 to 15 carrier 1
[4]          ANTENNA     Stream 2 x carrier + ANTENNA
[5]          ENABLE      Cluster takes part in filtering and updating
[14:6]       DELAY       Delay of the cluster's newest tap, in samples
[31:15]      reserved    Ignored
============ =========== =================================================

The usable delay range is 32 to 447 samples. A delay below 32 is taken as 32
and one above 447 as 447, and either sets ``STATUS.PS_CLAMP``. A message
transferred at edge A applies to every schedule that starts at edge A + 4 or
later, and to none that starts before. A running schedule is never changed by
a message. Coefficients are not changed by a message.

Despreader read ports
---------------------

Chip buffer c holds the equalized chips of carrier c in a ring of 256 entries.
Processed chips are written in order from entry 0 after reset.
``desp<c>_wr_ptr`` is the entry that the next chip will be written to. For a
schedule that starts at edge S (slot 0 is the cycle after edge S), carrier 0's
chip is written at edge S + 17 and carrier 1's at edge S + 25, and each write
pointer moves at the edge of its chip's write.

A read with ``desp<c>_rd_en`` and ``desp<c>_rd_addr`` sampled at edge E
returns ``desp<c>_rd_data`` with ``desp<c>_rd_valid`` high from edge E + 3,
for one cycle. Reads can be issued in every cycle. ``desp<c>_rd_data`` holds
its value between reads.

============ ============================================================
Bits         Content of an entry
============ ============================================================
[11:0]       I of the equalized chip, two's complement
[23:12]      Q of the equalized chip, two's complement
[31:24]      Low 8 bits of the chip's strobe number m
============ ============================================================

A read meets a write when its entry is written in the cycle after the edge
that samples the read, that is, when ``desp<c>_wr_ptr`` moves off that entry
at edge E + 1. The read then returns the new chip. A read sampled at an edge
at which ``desp<c>_wr_ptr`` has already moved past the entry returns the new
chip too, from the memory, until the ring comes round again.

Searcher sample bus
-------------------

``sbus_out`` in cycle t + 2 equals ``sbus_in`` in cycle t, exactly. The bus
passes through two registers and is not reset.

AXI4-Lite
---------

The port holds one write and one read at a time. ``s_axi_awready`` and
``s_axi_wready`` are high, each on its own, while no write is in progress,
and fall at the edge that transfers their channel. When both the address and
the data of a write are held, the write is performed and ``s_axi_bvalid``
rises. ``s_axi_arready`` works the same way for reads, and ``s_axi_rvalid``
rises with the data. Ready signals rise again after the response has been
transferred. Accesses are performed in the order in which they are held, a
write once both its address and its data are. A write and a read held at the
same edge are performed write first. Responses are OKAY (0) or SLVERR (2).

A write whose ``s_axi_wstrb`` is not 4'b1111 is answered SLVERR and has no
effect. An address that no register uses is answered SLVERR, and reads as 0.
Writes to read-only registers with all four strobes are answered OKAY and have
no effect. Address bits [1:0] are ignored.

Registers
~~~~~~~~~

========================= ========= ====== ===================================
Address                   Name      Access Reset value
========================= ========= ====== ===================================
0x0000                    ID        RO     0xCE01_02\ *LANES*
0x0004                    CTRL      RW     0
0x0008                    STATUS    mixed  0
0x000C                    CHIPS     RO     0
0x0010                    DROPS     RO     0
0x0014                    LEAD      RO     0
0x0018                    SAT       RO     0
0x0020                    CAR0_CFG  RW     0
0x0024                    CAR0_CODE RW     0x0_0001
0x0030                    CAR1_CFG  RW     0
0x0034                    CAR1_CODE RW     0x0_0001
0x0100 + 4k, k 0 to 15    CLUSTER   RW     DELAY 32, ANTENNA 0, ENABLE 0
0x1000 + 4 (16k + j)      COEF      RW     0
========================= ========= ====== ===================================

ID is a constant of the ``axi_clk`` side, which no reset changes. CTRL,
CAR*_CFG and CAR*_CODE are ``axi_clk`` registers, reset by ``s_axi_aresetn``.
STATUS, CHIPS, DROPS, LEAD, SAT, CLUSTER and COEF are held in the core and
reset by ``rst_n``. Reads of STATUS, CHIPS, DROPS, LEAD and SAT take the
core's current value, as it stands just before the ``axi_clk`` edge at which
``s_axi_rvalid`` rises. CLUSTER and COEF accesses and writes to STATUS wait
for the core.

================ ========== ================================================
Register         Bits       Field
================ ========== ================================================
ID               [7:0]      LANES
ID               [15:8]     Revision, 2 in releases 2.1 to 2.3 (see "Release history")
ID               [31:16]    0xCE01
CTRL             [0]        ADAPT0, carrier 0 coefficient updates enabled
CTRL             [1]        ADAPT1, carrier 1 coefficient updates enabled
STATUS           [0]        OVERRUN, sticky, write 1 to clear
STATUS           [1]        PS_CLAMP, sticky, write 1 to clear
STATUS           [2]        FE_OVERFLOW, sticky, write 1 to clear
STATUS           [3]        CLIP0, sticky, write 1 to clear: a carrier 0
                            chip clipped (see "Clip status")
STATUS           [4]        CLIP1, sticky, write 1 to clear: a carrier 1
                            chip clipped (see "Clip status")
STATUS           [8]        READY, read-only: core out of reset and clear
                            done, set at edge R + 67 (see "Resets")
CHIPS            [31:0]     Processed chips since the core reset, wrapping.
                            A chip counts at the edge of its carrier 1 write
                            (S + 25)
DROPS            [15:0]     Dropped chips since the core reset, wrapping
LEAD             [4s+3:4s]  lead(P) of stream s captured at the last strobe
SAT              [15:0]     SAT0, carrier 0 chips clipped since the core reset, wrapping
SAT              [31:16]    SAT1, carrier 1 chips clipped since the core reset, wrapping
CAR<c>_CFG       [3:0]      STEP, the step exponent of carrier c
CAR<c>_CFG       [25:16]    AMP, the CPICH reference amplitude of carrier c
CAR<c>_CODE      [17:0]     XINIT, the x register of the scrambling code
CLUSTER          [4]        ANTENNA
CLUSTER          [5]        ENABLE
CLUSTER          [14:6]     DELAY, clamped to 32 to 447 (without setting PS_CLAMP)
COEF             [15:0]     I of coefficient (k, j), two's complement
COEF             [31:16]    Q of coefficient (k, j), two's complement
================ ========== ================================================

Unlisted bits read as 0 and are ignored on writes. COEF addresses with j of
LANES or more are unused, so an access to one is answered SLVERR and a read
gives 0. In the derivative these are the addresses with j of 12 to 15.
Coefficient (k, j) is tap j of cluster k, held in lane j.

Saturation counts
~~~~~~~~~~~~~~~~~

SAT<c> counts, modulo 2^16, the equalized chips of carrier c whose I or Q was
clipped by sat12 in y_c (specification, section "Arithmetic"), that is, whose
rounded value ``(acc_c + 32) >> 6`` lay outside -2,048 to 2,047. A chip is
counted once when both I and Q were clipped. The count of a chip is made at
the edge at which the chip is written to chip buffer c and
``desp<c>_wr_ptr`` moves (edge S + 17 for carrier 0 and S + 25 for carrier 1
of the schedule that starts at edge S, see "Despreader read ports").

A dropped chip (see "Chip schedule and overrun") is neither equalized nor
written, so it is never counted, whatever its samples.

``rst_n`` alone clears both counts: the core's registers take the value 0 from
edge E0 + 2 (see "Resets") and hold it while the reset lasts, and a chip whose
write would have fallen on one of those edges is not counted. Counting starts
again with the first chip written after the reset, which is a chip of a
schedule that starts after the delay line has been cleared.
``s_axi_aresetn`` alone leaves both counts as they are, and counting goes on.
With both resets the counts are cleared as by ``rst_n`` alone.

Clip status
~~~~~~~~~~~

CLIP<c> is STATUS [3] for carrier 0 and STATUS [4] for carrier 1. It is set
by every chip that SAT<c> counts, at the edge of the count (see "Saturation
counts"), and stays set until it is cleared, so software can tell that a
chip of carrier c was clipped since the last clear without reading SAT<c>
twice.

A write of STATUS with a 1 in bit 3 or 4 clears that bit, and a 0 leaves it.
Bits 0 to 4 are cleared in the same way, each on its own. The write waits for
the core, which clears the bits at the ``clk`` edge two ``clk`` cycles before
the edge at which ``s_axi_bvalid`` rises. A chip of carrier c counted at that
edge leaves CLIP<c> set. A read of STATUS takes the bits as they stand just
before the ``axi_clk`` edge at which ``s_axi_rvalid`` rises, so a bit set at
that edge is seen by the next read, as a count is for SAT.

``rst_n`` alone clears both bits: they read 0 from edge E0 + 2 (see
"Resets") and stay 0 while the reset lasts, since no chip is counted then.
``s_axi_aresetn`` alone leaves both bits as they are, and clipped chips go on
setting them. A STATUS write whose request the core has not yet seen is not
performed. With both resets the bits are cleared as by ``rst_n`` alone.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================== ==============================================
Requests                           Outcome
================================== ==============================================
AXI write of CLUSTER k and a path  Both are applied one after the other, the
message for cluster k in the same  path message first, so the AXI value stays.
cycle
AXI write of CLUSTER k against a   The schedule keeps the table of its start. The
running schedule                   write applies to every schedule that starts
                                   after ``s_axi_bvalid`` rises.
AXI write of CTRL or CAR<c>_CFG    The write applies to every schedule that
against a schedule                 starts after the edge at which
                                   ``s_axi_bvalid`` rises, and to none that
                                   starts at or before it.
AXI write of CAR<c>_CODE against a The write applies to every code reload at a
code reload                        strobe raised after ``s_axi_bvalid`` rises.
AXI write of COEF (k, j) against   The order is free: the entry ends with the
an update of the same entry        written value, or with the written value
                                   changed by one update. An update never loses
                                   a write. For a known value, clear
                                   CTRL.ADAPT<c>, and write the coefficient
                                   no earlier than 21 ``axi_clk`` cycles after
                                   ``s_axi_bvalid`` of the CTRL write rises.
AXI read of COEF against an update The value before or after the update.
Despreader read against a chip     The new chip (see "Despreader read ports").
write to the same entry
STATUS write 1 to clear against    The event wins: the bit stays set. For
the event that sets the bit        CLIP<c> the chip is counted in SAT<c> too.
AXI read of STATUS against an      The value before the event. The next read
event at the edge at which         shows the bit set.
``s_axi_rvalid`` rises
AXI read of STATUS and a STATUS    The write is performed first, so the read
write, both held and neither       returns STATUS after the clear, with every
performed                          event since.
AXI read and STATUS write, both    The event wins, and the read shows the bit
held, against an event at the      set.
edge of the clear
AXI read of SAT against a count    The value before the count. The read takes
made at the edge at which          the count as it stood just before that
``s_axi_rvalid`` rises             edge, and the next read includes the count.
                                   No count is lost or taken twice.
AXI write to SAT                   With all four strobes, answered OKAY, with
                                   no effect, as for every read-only register.
Path message against a running     The running schedule is not changed.
schedule
================================== ==============================================

Release history
---------------

The ports, and the timing at the ports outside resets, are the same in every
release, and so are the chips and the coefficients at the same lane count. The
register map changed twice: release 1.2 added SAT, and release 2.1 added CLIP0
and CLIP1 to STATUS. ID [15:8] holds the revision and ID [7:0] the lane count.
This document describes release 2.3, at 16 lanes and at 12.

======= ======== ==============================================================
Release Revision Change at the ports and registers
======= ======== ==============================================================
1.0     0        First release
1.1     0        None
1.2     1        SAT (0x0018) is new. In releases 1.0 and 1.1 the address was
                 unused, so reads and writes were answered SLVERR and reads
                 gave 0.
2.0     1        None. Release 2.0 is a new base layout of the function of
                 release 1.2 and keeps its register map, so the revision stays
                 1.
2.1     2        STATUS [3] CLIP0 and STATUS [4] CLIP1 are new. In releases 1.0
                 to 2.0 these bits read 0 and a write of 1 to them had no
                 effect. Release 2.1 is made in the metal layers of release 2.0
                 alone.
2.2     2        None in the register map, which is that of release 2.1, so the
                 revision stays 2. Release 2.2 is a new layout of the function
                 of release 2.1 with 12 lanes, which ID [7:0] shows. COEF
                 addresses with j of 12 to 15 are unused.
2.3     2        None in the register map, so the revision stays 2, and ID does
                 not tell release 2.3 from 2.1 or 2.2. The readies and valids
                 of the AXI4-Lite port act from the edge that first samples
                 each reset (section "Resets"). In earlier releases the valids
                 fell one ``axi_clk`` edge later, and so did the readies where
                 the first edge that samples ``rst_n`` low is an ``axi_clk``
                 edge. Release 2.3 is a new layout at 16 lanes and a new layout
                 of the derivative at 12.
======= ======== ==============================================================

ID reads 0xCE01_00\ *LANES* at revision 0, 0xCE01_01\ *LANES* at revision 1
and 0xCE01_02\ *LANES* at revision 2, so release 2.0 reads 0xCE01_0110 at 16
lanes, as release 1.2 does, releases 2.1 and 2.3 read 0xCE01_0210 at 16 lanes,
and releases 2.2 and 2.3 read 0xCE01_020C at 12. Every release that changes
the metal layers of a base release alone (a metal-only release) raises the
revision.

Masks of a metal-only release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only release keeps every cell of its base layout (release 2.3 at 16
lanes, or at 12) with its master, place and orientation, and changes only
masks among Metal1 to Metal4 and Via1 to Via3. The die outline, the pins and
their order, and the abstract (LEF) stay those of the base, so the chip's
floorplan and its routing over the block need no change. Each layout carries
spare cells of its own for such a release.

========================== =============== ======================
Masks                      GDS layers      Metal-only release
========================== =============== ======================
Front-end layers and Cont                  kept
Metal1 to Metal4           8, 10, 30, 50   may change
Via1 to Via3               19, 29, 49      may change
Via4 and TopVia1           66, 125         kept
Metal5 and TopMetal1       67, 126         kept
TopVia2 and TopMetal2      133, 134        not drawn by the block
========================== =============== ======================

The signal pins on Metal2 and Metal3 keep their shapes, and the supply pins
on TopMetal1 stay as they are. The chip draws the metal fill over the block,
so its fill on the changed masks must be drawn again against the new wires.
