Muscadine-CEQ design review
===========================

The plan was reviewed against the requirements and the IHP SG13G2 kit by
working concrete cases through it. Each finding below has the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. A second set of cases, found later by reading the plan, is listed
after the first.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Carrier 0's error is loaded at edge 18 and carrier 1's at edge 26.
       Carrier 0's update reads at edges 23 to 25 reach the multiplier after
       carrier 1's error has replaced carrier 0's, so 36 of 96 carrier-0 taps
       adapt with the wrong error.
     - serious
     - Each lane keeps one error register set per carrier, selected by the
       cluster's carrier.
     - Bench run ``test=adapt`` (carrier 1's AMP at 0 first), every
       coefficient compared with the model; RTL assertion that every update
       uses its own carrier's set.
   * - R2
     - With input rms 30 LSB (P = 1,800, lead 10) and STEP 0, an error of 300
       shifted by 10 rounds to 0, so no tap moves.
     - serious
     - The error is broadcast unshifted with a shift count per antenna, and
       each lane shifts the product e x conj(x) with round half up.
     - Model self-check (e = 300, x = 30 gives 9); bench run ``test=power``
       from zero input to full scale with STEP 0 and 15, matched to the
       model.
   * - R3
     - A reset of one clock domain leaves the other side of a toggle
       handshake set, so a request is replayed or answered and never done; a
       one-cycle core reset can be missed by ``axi_clk``.
     - serious
     - Each reset is carried into the other domain as a registered level and
       clears the crossing on both sides; no address is taken during either
       reset; a pending core access ends with SLVERR; events are sticky.
     - Bench run ``test=crossreset``: each reset at every ``clk`` cycle of an
       AXI write and read of each kind, in both ``axi_clk`` phases; bench run
       ``test=resets`` in mid-traffic.
   * - R4
     - During the reset no coefficient gate is enabled, so 6,144 coefficient
       registers never see a reset edge and stay unknown.
     - serious
     - Every clock-gate enable includes its domain's reset.
     - The own four-state check from an all-unknown start (``make
       check-xprop``); sign-off's gate-level runs from three random starts
       and all ones (SO1).
   * - R5
     - The delay-line macros have no reset, so a path at a long delay reads
       unknown words for about 250 chips and corrupts the coefficients for
       good.
     - serious
     - The delay line is cleared to zero in 64 cycles after the core reset,
       and no schedule starts before the clear ends.
     - Bench run ``test=resets``: a path at delay 447 waits from the first
       cycle after the reset, chips matched to the model from the first.
   * - R6
     - The chip buffers' pins are on the macro's bottom edge; mirrored, they
       would face the die edge.
     - serious
     - The chip buffers are placed R0 with their pins facing south into the
       core.
     - Floorplan check on the placed design (P02), seen to fail on an MX
       chip buffer.
   * - R7
     - ``axi_clk`` can reach the pins one divider delay after ``clk``, which
       fails hold on the paths between the clocks.
     - serious
     - A pin-to-pin tolerance of 0.15 ns is stated in the integration notes
       and added to the uncertainty between the clocks.
     - Sign-off slack at the slow and fast corners with the tolerance in the
       SDC (R01, SO1): no negative hold slack.
   * - R8
     - A beat burst makes an overrun, and a dropped chip's write slots would
       be lost, leaving the writer behind for good.
     - moderate
     - The writer writes in the write slots and in every idle cycle, from a
       16-word queue, and a dropped chip does not take the writer's slots.
     - Bench run ``test=burst``: the densest allowed beats after the first
       chips, then regular chips, matched to the model.
   * - R9
     - The two-port macro's slow clock-to-output leaves no time for the
       bypass mux and the wire to the edge register.
     - moderate
     - Read data is captured at the macro pins, then the bypass, then the
       output register; the read latency is 3.
     - Sign-off slack from each chip buffer's B_CLK (R01); the same-entry
       read in the bench runs' despreader checks.
   * - R10
     - At 14 lanes a window at word offset 3 spans five words.
     - minor
     - The word count is ceil((LANES + 3) / 4).
     - Bench run ``test=windows``: windows at all four word offsets at 16
       lanes, where one spans five words.
   * - R11
     - At 16 lanes about 15,800 registers do not fit 16 chains of 800.
     - minor
     - The chain count is ceil(registers / 800) for the chosen lane count.
     - 22 chains of at most 800 registers (P02); the own scan shift check
       (``make check-scan``) through every chain.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Beats that arrive during the 64-cycle clear make chip strobes that no
       schedule may take, so a strobe is held and the next one is an overrun
       without any overload. The model and the hardware then disagree on the
       first chip.
     - moderate
     - Beats are discarded until the clear ends, and samples are counted from
       the first beat after it (the interface document gives the edge).
     - Bench run ``test=resets``: beats in every cycle of the reset and the
       clear, the first counted at R + 66, chips matched to the model and no
       overrun. Bench run ``test=restart``: eight core resets of two to five
       cycles, each followed by the densest allowed beats, the first of them
       between R + 66 and R + 80, with and without discarded beats before
       them.
