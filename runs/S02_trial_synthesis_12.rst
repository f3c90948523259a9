S02 trial synthesis of the twelve-lane derivative
=================================================

The derivative's copy (the head with the patches of release 2.1 and those of
``lanes12/``, ``LANES`` = 12) was synthesized by ``make lanes12-synth`` from
the sources of commit eb3ab8c, with the settings of release 2.0 (slow corner,
registers kept as written). Release 2.1's patched synthesis (``make eco2-synth``) stands for
16 lanes, since it carries the same RTL at the other lane count.

====================== ================= ================= ===========
Figure                 16 lanes (2.1)    12 lanes          Ratio
====================== ================= ================= ===========
Cells (macros counted) 96,633            76,336            0.790
Registers              16,807            13,599            0.809
Registers on clk       16,587            13,379
Registers on axi_clk   220               220
Cell area (um2)        1,607,262         1,279,785         0.796
Cells and macros (um2) 2,203,708         1,876,232         0.851
Estimated slack (ns)   +0.01             +0.18
====================== ================= ================= ===========

The macros take 596,446 um2 at either lane count. Each lane costs about
5,070 cells and 81,900 um2, and the plan's estimate for 12 lanes, about 76,700
cells and 1,281,000 um2, is met within 0.5 %. The slack is synthesis's own
estimate with ideal clocks.

Outline
-------

The specification sizes the core for 56 % utilization of cells and macros at
first synthesis, 1.6 times as wide as high:

- 1,876,232 / 0.56 = 3,350,413 um2, which is 2,315.3 x 1,447.1 um at 1.6:1.
- Rounded to whole rows of 3.78 um and sites of 0.48 um: 383 rows
  (1,447.74 um) and 4,826 sites (2,316.48 um), a core of 3,353,661 um2 at
  55.95 % and an aspect of 1.6001.
- The die adds release 2.0's margin of 21 sites (10.08 um) at the west and
  east edges and three rows (11.34 um) at the south and north edges:
  2,336.64 x 1,470.42 um, 3,435,842 um2, aspect 1.589.

The chip's slot for the derivative is at most 3,588,000 um2 at 1.58 to 1.62,
so the outline lies within it with 152,158 um2 to spare, and takes 86.2 % of
release 2.0's 3,987,120 um2. ``flow/lanes12.mk`` sets it as ``DIE_AREA`` and
``CORE_AREA``.
