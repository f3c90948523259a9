I02 clock tree paths of the timing models against the flat block
=================================================================

A chip-level tree balances against the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs that the timing model of each corner gives on
``clk`` and ``axi_clk``. ``scripts/check_model_insertion.tcl`` compares these
arcs with the insertion delays of the flat routed block and fails where the
two differ by more than 10 ps. It ran on the views and reports of release 1.1
(``build/views``, ``build/reports``, final DEF SHA-256 a78eda7e...) in a
checkout of commit 1d8b1f1 with the script added, one corner a session in the
router at 4 threads, in about 5 s a corner.

What each side measures
-----------------------

Each arc is a table of ``cell_rise`` and ``cell_fall`` over
``input_net_transition`` at the clock pin, at seven slews from 0 to the pin's
``max_transition`` (0.999 ns). A value is the earliest (min) or latest (max)
arrival at the register clock pins of that clock after an ideal edge of that
slew at the pin. The parasitics are the views' SPEF of the corner, and the
delays are nominal. The writer read the functional constraints with their 5%
derates but left the derates out of the tables. The flat block timed in the same way (views DEF and SPEF, hand-off
``func.sdc`` without the clock pins' drivers, derates off, the slew set at the
pin) gives every value of both tables, both edges, both clocks and both
corners within 0.01 ps. With the derates left in, the slow ``clk`` minimum at
slew 0 comes out 1.601 ns against the model's 1.686 ns.

``scripts/report_insertion.tcl`` (run I01, ``make report-insertion``) measures
something else. It extracts the parasitics itself and reads
``constraints/func.sdc``, whose ``sg13g2_buf_4`` drives the clock pins, and
takes each sink's arrival less the arrival at the pin. The router puts the
driver's delay into its load, the net of the pin, so that delay stays in the
report's figures. It is 23.5 ps on ``clk`` and 9.6 ps on ``axi_clk`` at the
slow corner and 9.8 ps and 4.1 ps at the fast corner, in proportion to the
pins' capacitance (0.0180 and 0.0073 pF). The model leaves that delay to the
chip, which times its own driver into the model's pin capacitance. The
report's own extraction and constraints give the same figures as the views
within 1.1 ps. Its flops and memory clock pins stand on separate lines, and it
has rising edges only.

The check
---------

The check reads the model's arcs and the report's lines first and fails at
once where a pin, an arc, a table or a line is missing, or where the model's
library or the report's corner is not the session's. It then times the flat
block from the views folder alone (DEF, SPEF, ``func.sdc``) and compares in
two passes:

- The model against the flat block's earliest and latest sink arrival, with
  an ideal edge at the pin at every slew of the model's tables, rising and
  falling.
- The model read at the slew that the hand-off driver gives at the pin,
  against the report's figure less the driver's delay into the net of the
  pin, for the rising edge. The report's flops and memory clock pins are
  taken together, and its sink counts must equal the views'.

The tolerance is 10 ps. The chip's tree makes the arrival at the pin plus the
model's insertion equal to that of its own registers, so an error in the
model appears as skew on every path across the boundary, in setup and hold
alike. 10 ps is a fifth of the hold uncertainty of 0.05 ns, and it is what
the model read-backs of ``make views`` hold for the port slacks (V01, F11).

The check counts the memory clock pins among the sinks. Those of ``clk``
lie inside the spread of the flops at both corners (slow 1.805 to 2.006 ns
against 1.739 to 2.056 ns, fast 0.760 to 0.841 ns against 0.734 to 0.862 ns
with the driver), so they set no extreme. The figures are therefore the same
with the flops alone, and the tables cannot tell whether the writer counts
the memories. The kit's memory models
carry no clock tree delay of their own, so the figures end at the macros'
clock pins.

Results of release 1.1
----------------------

``make -f Makefile -f scripts/model_insertion.mk BUILD=build/h_insertion
MODEL_INSERTION_VIEWS=build/views MODEL_INSERTION_REPORTS=build/reports
check-model-insertion`` passed at both corners. The ideal-edge pass gave a
worst difference of 0.00001 ns over its 56 figures at each corner. From the
slow corner's log::

    model against the flat block at every slew of its tables: worst difference 0.00001 ns
    driven slow clk     rise min 0.0532 1.738 1.7387 0.0235 1.7145 1.7164 +0.0019
    driven slow clk     rise max 0.0532 2.057 2.0559 0.0235 2.0335 2.0336 +0.0001
    model insertion check at slow: passed

The rising edge with the hand-off driver, in ns: the slew at the pin, the
report's figure R, the driver's delay D into the net of the pin, and the
model M read at that slew. The report has 1 ps steps.

====== =========== ==== ====== ===== ====== ====== ====== ======= ===========
Corner Clock       Kind Slew   R     D      R - D  M      M - R   M - (R - D)
====== =========== ==== ====== ===== ====== ====== ====== ======= ===========
slow   ``clk``     min  0.0532 1.738 0.0235 1.7145 1.7164 -0.0216 +0.0019
slow   ``clk``     max  0.0532 2.057 0.0235 2.0335 2.0336 -0.0234 +0.0001
slow   ``axi_clk`` min  0.0387 1.942 0.0096 1.9324 1.9326 -0.0094 +0.0002
slow   ``axi_clk`` max  0.0387 1.962 0.0096 1.9524 1.9532 -0.0088 +0.0008
fast   ``clk``     min  0.0218 0.734 0.0098 0.7242 0.7253 -0.0087 +0.0011
fast   ``clk``     max  0.0218 0.862 0.0098 0.8522 0.8530 -0.0090 +0.0008
fast   ``axi_clk`` min  0.0160 0.796 0.0041 0.7919 0.7927 -0.0033 +0.0008
fast   ``axi_clk`` max  0.0160 0.836 0.0041 0.8319 0.8320 -0.0040 +0.0001
====== =========== ==== ====== ===== ====== ====== ====== ======= ===========

Measured the same way, the model holds within 1.9 ps. Compared as they stand,
model and report differ by up to 23.4 ps on ``clk`` at the slow corner, which
is the driver's delay and no fault of the model. This is also the offset of 4
to 22 ps that I01 found on release 1.0 and did not trace. That offset was also
equal for minimum and maximum and larger on ``clk``.

As a cross-check, the slow and fast models were instantiated in the wrapper
of the model read-back and timed in OpenROAD with ``sg13g2_buf_4`` on both
clock ports (``report_clock_latency -include_internal_latency``). That
chip-level view gave 1.7402 / 2.0574 ns for ``clk`` and 1.9420 / 1.9626 ns
for ``axi_clk`` at the slow corner, 0.7347 / 0.8625 ns and 0.7965 / 0.8358 ns
at the fast corner, within 2.2 ps of the report. That session is not part of
the check.

Failing cases
-------------

``check-model-insertion-bad-input`` writes bad inputs into
``$(MODEL_INSERTION_OUT)/bad`` and passes only if the check fails on each at
the slow corner with the expected failure. It passed:

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - slow model with the rising ``max_clock_tree_path`` of ``clk`` 50 ps
       later (one line changed)
     - ``FAIL clk max rise at slew 0.0000 ns: model 2.0530, flat 2.0030 ns``
       and the same at the other six slews, and ``FAIL clk max rise: model
       2.0836 at slew 0.0532 ns, report 2.0570 less driver 0.0235 ns``
   * - slow model whose ``min_clock_tree_path`` of ``axi_clk`` is turned into
       another timing type
     - ``FAIL axi_clk has no min_clock_tree_path rise in the model``, and the
       same for fall
   * - slow model with the pin ``axi_clk`` renamed
     - ``FAIL the model has no pin axi_clk``
   * - report without the line of the ``clk`` memory clock pins
     - ``FAIL .../no_line.rpt has no line for the clk memory clock pins``

Each run exited with status 1 and ``model insertion check at slow: N
failures``. ``check-model-insertion`` with a reports folder that holds no
reports failed at both corners with ``FAIL cannot read
.../insertion/insertion_slow.rpt`` (and ``_fast``) and make's exit status 2. A first version of the target wrote a ninth value into the
changed table, and the check then failed on the table's length instead
(``8 values over 7 slews``), which the target reported as a failure of its
own, since the expected line was missing.

Running it on a views folder
----------------------------

The folders are variables, so the check runs on any views folder and the
insertion reports of the same layout (the views must hold ``ceq_top.def``,
``func.sdc``, and the SPEF and model of each corner)::

    make MODEL_INSERTION_VIEWS=build/eco1/views MODEL_INSERTION_REPORTS=build/eco1/reports \
        check-model-insertion check-model-insertion-bad-input

``MODEL_INSERTION_OUT`` (default ``$(BUILD)/model_insertion``) takes the
tables and logs. Without these variables the check reads ``$(BUILD)/views``
and ``$(BUILD)/reports``. The target builds neither, so ``make views`` and
``make report-insertion`` of the same layout come first.

Release 1.2
-----------

``make eco1-model-insertion`` writes the insertion reports of the ECO's
layout and runs the check on its views (make eco1-views). On the layout of
commit a15eff7 (E02) it passed at both corners: every table value within
0.01 ps of the flat block, and the models within 1.7 ps of the report less
its driver. The new registers sat on an earlier family of ``clk`` leaves,
so the spread of the flops' insertion widened (slow corner 1.323 to 2.153 ns
against 1.738 to 2.057 ns, report figures).

On the layout with clock-gated counters (E03, commit ae015fa) it passed again:
every table value within 0.01 ps, the models within 1.4 ps of the report less
its driver. The counters behind the gates of carrier 0 come a gate and a
buffer after a leaf of the later family, so the spread now widens at both
ends (slow corner 1.382 to 2.342 ns, fast 0.595 to 0.967 ns, report figures),
and the models' clock tree paths follow it (``clk`` rise at slew 0: minimum
1.329 ns, maximum 2.289 ns). The integration notes give both releases.

Not checked
-----------

The falling edge is compared in the
ideal-edge pass alone, since the report has rising edges only. Slews between
the tables' points are compared only at the driver's slew. The shift mode's
constraints were not used, as the models are written from the functional
ones. For release 1.1, the reports in ``build/reports`` were written 42 minutes before
``build/final`` was last rebuilt. Their sink counts equal those of the present
views and their figures agree within 1.1 ps, so they were taken as the
reports of this layout.