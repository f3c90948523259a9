E04 ECO stage on sign-off's extraction
======================================

The post-route ECO stage timed the routed layout on the router's own
extraction with the corner factors of the routed design check. SO8 showed
that sign-off read the long wires round the delay line slower than that
extraction, and two rules stood in for the difference: a buffer on every
write-data trunk over 600 um, and one size up for the driver of every pin
above 0.8 ns.

The stage now writes the DEF of the database, extracts it with OpenROAD and
the kit's rules (``flow/extract.tcl``, the script of release 1.2), and reads
that SPEF into the router with sign-off's corner factors (capacitance 1.12 at
the slow corner, 0.88 at the fast one). It repairs on it, extracts again
after every round that changed a cell, for up to three rounds, and ends with
the timing of the last extraction, which fails on a negative setup slack at
the slow corner, a negative hold slack at the fast one, or a slew,
capacitance or fanout violation. A round that finds nothing to repair passes
the routed database on byte for byte. Every instance named ``spare_*`` and
every net into one is set dont_touch for the stage, and the stage fails if a
spare cell was moved, resized, removed or connected anew.

All runs below were made in the main checkout at 4 threads, on the routed
database of release 1.1 (``build/route/5_route.odb``, copied to
``build/h_eco/route``) and on the final layout of release 1.1 (final DEF
SHA-256 a78eda7e...). The stage ran as
``make BUILD=build/h_eco ECO_THREADS=4 NUM_CORES=4 -o build/h_eco/route/5_route.odb eco final``,
with the hold option that the tools' make include now sets.

Cause
-----

On the final layout of release 1.1 the OpenROAD extraction is equal to
sign-off's, line for line, apart from the date and the capacitance unit of
the SPEF header (``diff`` of the two files). The router's own extraction
gives the 50 longest nets the same wire capacitance within 1.8%, yet reads
their slew 10 to 13% lower on average and up to 32% lower, so the difference
lies in the wires' resistance, which the correlation does not compare. The
worst pin of sign-off's slew report shows it::

    func slow: sign-off's worst slew load_slew197709/A 0.935 ns, flow 0.826 ns (-11.6%)

With the new extraction the stage reads the routed database of release 1.1
as sign-off would: hold +0.006 ns at the fast corner and 18 slew violations,
where the old stage read +0.036 ns and 2 violations.

Correlation
-----------

``make report-correlation`` times the final layout in the router on three
extractions (its own, the stage's and sign-off's SPEF files) and compares it
with a sign-off run of the slack and electrical checks on the same layout
(``signoff run signoff/ceq_top.toml -j 4 --only slack,electrical -D build=...``).
Slack is compared by endpoint on sign-off's 100 worst setup endpoints at the
slow corner and its 100 worst hold endpoints at the fast corner, as flow
less sign-off. Slew is the greatest over the loads of each of the 50 longest
nets, against the router's reading on sign-off's SPEF files, and at the pin
that sign-off's slew report names first.

Before and after, on the final layout of release 1.1 (sign-off run in
``build/h_eco/signoff_base``, SIGNOFF PARTIAL with slack and electrical
passing, setup +0.249 ns, hold +0.063 ns)::

    =================  =====  ======  =====  =======  ========  ==========  ===========  ============  ===========
    Parasitics         Mode   Corner  Check  Mean ps  Worst ps  Over 10 ps  Slew mean %  Slew worst %  Limit pin %
    =================  =====  ======  =====  =======  ========  ==========  ===========  ============  ===========
    router extraction  func   slow    setup  +35.5    +43.5     100         -9.9         -28.3         -11.6
    router extraction  func   fast    hold   +9.7     +32.8     43          -12.9        +32.8         -6.0
    router extraction  shift  slow    setup  -66.6    -169.4    87          -9.9         -28.3         -11.6
    router extraction  shift  fast    hold   +9.7     +32.8     43          -12.9        +32.8         -6.0
    stage extraction   func   slow    setup  -0.1     -0.7      0           +0.0         +0.0          +0.0
    stage extraction   func   fast    hold   -0.1     -1.6      0           +0.0         +0.0          -0.0
    stage extraction   shift  slow    setup  -69.8    -147.5    48          +0.0         +0.0          +0.0
    stage extraction   shift  fast    hold   -0.1     -1.6      0           +0.0         +0.0          -0.0
    =================  =====  ======  =====  =======  ========  ==========  ===========  ============  ===========

On the layout that the new stage wrote (sign-off run in
``build/h_eco/signoff_eco``, setup +0.246 ns, hold +0.062 ns)::

    =================  =====  ======  =====  =======  ========  ==========  ===========  ============  ===========
    Parasitics         Mode   Corner  Check  Mean ps  Worst ps  Over 10 ps  Slew mean %  Slew worst %  Limit pin %
    =================  =====  ======  =====  =======  ========  ==========  ===========  ============  ===========
    router extraction  func   slow    setup  +37.5    +44.9     100         -12.6        -32.4         -11.3
    router extraction  func   fast    hold   +12.6    +47.3     54          -16.7        -39.3         -5.7
    router extraction  shift  slow    setup  -43.4    -123.5    85          -12.6        -32.4         -11.3
    router extraction  shift  fast    hold   +12.6    +47.3     54          -16.7        -39.3         -5.7
    stage extraction   func   slow    setup  -0.0     -0.7      0           +0.0         +0.0          -0.0
    stage extraction   func   fast    hold   +0.0     -1.7      0           +0.0         +0.0          -0.0
    stage extraction   shift  slow    setup  -45.6    -99.2     47          +0.0         +0.0          -0.0
    stage extraction   shift  fast    hold   +0.0     -1.7      0           +0.0         +0.0          -0.0
    =================  =====  ======  =====  =======  ========  ==========  ===========  ============  ===========

The worst slacks that the stage reads agree with sign-off's to the third
decimal (+0.246 and +0.062 ns against +0.2463 and +0.0615 ns). The target
took about 2 minutes, each sign-off run about 6 minutes.

The differences in shift setup are all on output ports (``sbus_out``), which
come into sign-off's 100 worst only in that mode. On the new layout, over all
34,869 endpoints, the stage reads every output port pessimistic, by up to
195 ps in setup and 86 ps in hold, in both modes.
The constraints measure the port budgets from the register nearest the mean
clock arrival, and the router resolves that to another register than
sign-off does. Sign-off takes ``u_gather.samples[224]`` at the slow corner and
``g_lane[13].u_lane.u_coef.g_entry[8].value[12]`` at the fast one, the
stage's session of both corners takes
``g_lane[8].u_lane.u_coef.g_entry[12].value[2]`` for both, and a session of
the slow corner alone takes ``u_delay_line.g_bank[4].u_bank.read_data[35]``.
Sign-off reads the setup slack of ``sbus_out[113]`` +1.344 ns, the stage
+1.245 ns and the session of one corner +1.197 ns. Internal endpoints agree
within 3.6 ps in setup. In hold, 1,284 of them read 10 to 39 ps pessimistic,
1,242 of these in the lanes, all with 0.178 ns of slack or more.

The margins stay at 0.05 ns of setup and 0.04 ns of hold. They no longer
stand for an extraction error, and the correlation gives no reason to move
them.

The two rules
-------------

The upsizing of drivers above 0.8 ns is gone. The trunk buffer stays, for
trunks over 600 um whose channel buffers read above 0.9 ns, since repair
cannot mend one of them. A run of the stage without the rule repaired 18
slew violations in two rounds and then stopped on bit 49 of the write data,
whose trunk runs 2,362 um from ``load_slew195264`` (``sg13g2_buf_8``) to
two channel buffers and a hold buffer; the repair warned that the slew limit
less its margin was still not met at that driver::

    round2: 2 slew violations
    write_data_buffer_0_49/A    1.00    1.03   -0.03 (VIOLATED)    (func and shift, slow corner)
    eco: round 3 changed no cell
    FAIL 2 slew violations

With the rule the stage buffered the trunks of bits 37 and 49 only, where the
old rule buffered 36 trunks.

The router's hold repair also pads endpoints above the margin unless it is
told otherwise. On this layout it put 140 hold buffers in for two endpoints
under the margin, and the stage then passed in one round with 156 cells
added and hold at +0.096 ns. Its option for repairing only the endpoints under
the margin is the router's own, so the stage takes it from
``ECO_HOLD_OPTIONS``, set in the tools' make include (it was given on the
command line for the runs below).
With it, one resized cell brought hold from +0.006 ns to +0.062 ns.

The stage on release 1.1
------------------------

===================================== ================== ==================
Figure                                Stage before       Stage now
===================================== ================== ==================
setup, slow, as read at the start     +0.253 ns          +0.247 ns
hold, fast, as read at the start      +0.036 ns          +0.006 ns
slew violations at the start          2                  18
rounds                                1                  2
write-data trunks buffered            36                 2
drivers made stronger by rule         22                 none
cells added, resized, moved           116, 44, 7         17, 16, 0
nets routed again                     312                52
setup, slow, stage's last reading     +0.254 ns          +0.246 ns
hold, fast, stage's last reading      +0.072 ns          +0.062 ns
setup and hold, sign-off              +0.249, +0.063 ns  +0.246, +0.062 ns
slew, capacitance, fanout, sign-off   0, 0, 0            0, 0, 0
router DRC, antennas                  0, 0               0, 0
===================================== ================== ==================

Round 1 buffered the two trunks, added 14 buffers and resized 15 cells, one
of them for hold. Its extraction showed one slew violation at the input of a
buffer that the round had added (``load_slew277755/A``, 1.24 ns), which the
estimates had missed and round 2 mended with one buffer and one resized
cell. The final DEF differs from that of release 1.1 (SHA-256 a7247458...).
The stage took 251 to 263 s at 4 threads in three runs, about a minute of
it for each of the three extractions. Before, it took about 40 s at 8
threads on a layout with nothing to repair (E01). A second ``make`` ran
nothing, and running the stage again after changes to its comments and its
options wrote the same database, byte for byte. Run on its own output, the
stage found nothing to repair and passed the database on unchanged, byte for
byte (90 s).

Failing cases
-------------

Each of these ended the stage with exit 1 (2 through make):

- without the trunk rule, the two slew violations above;
- a copy of the stage and the constraints outside the repository, with
  6.0 ns of output delay on ``sbus_out``: ``FAIL func setup slack -2.069 ns at the slow corner`` after
  two rounds and a third that changed nothing;
- six cells on three violating nets renamed ``spare_test_*``, with only the
  cells set dont_touch: the router buffered in front of three of them, and
  the stage failed with ``FAIL spare cell spare_test_load0 changed from ...``
  for each. With the nets held as well, the stage left the cells and nets
  alone and failed on the six slew violations that stayed on them;
- a SPEF with one net taken out: ``parasitics of routed miss 1 loaded nets,
  such as u_delay_line.g_bank\[5\].u_bank.u_macro/A_DOUT[50]``;
- a stand-in for OpenROAD that exits 3: ``child process exited abnormally``;
  one that writes the SPEF header alone: ``STA-1670 ... syntax error``.

``scripts/correlation.py`` failed (exit 1) on an empty slew report of
sign-off, a sign-off timing table without slacks, a flow table without the
slews of one scene, and a flow table cut in the middle of a row.

Not checked
-----------

Sign-off ran only its slack and electrical checks on the two layouts, so
DRC, LVS, power, IR drop and the clock checks of the new layout are open.
The change in power from 17 added cells instead of 116 was not measured. No
layout with spare cells existed yet, so the spare hold was tried only on
renamed cells of release 1.1, and a repair that a net into a spare needs now
fails the stage instead. The port paths read up to 195 ps pessimistic, which
can make the stage repair a port path that sign-off passes. The reference
register is chosen once, when the constraints are read on the first
extraction, and not again after a round. The correlation is repeated on the
layout of release 2.0 once it is built.
