Musala-GEMV integration notes
=============================

Musala-GEMV is delivered as one hard macro, ``gemv_top``, which contains four
placements of the hardened partition ``gemv_part``. You place it in the NPU
with its notch around the local-memory controller, connect the weight,
activation and result streams, AXI4-Lite, the interrupt and the test pins,
and feed it a core clock and a half-rate AXI clock. The ports and registers
are given in the Musala-GEMV interface, and the design behind them in the
Musala-GEMV specification.

The design is built with ``LANE_GROUPS`` = 3, which CONFIG reports in bits
3:0. Every width below is for that value.

Streams
-------

``w_data`` is 480 bits wide and carries 24 lane slots of 20 bits. Slot
L = 6p + 2g + r feeds lane r of group g in partition p, so partition p takes
``w_data[120p+119:120p]``. ``act_data`` is one 64-bit activation word, and
``res_data`` carries eight INT32 rows in 256 bits, partition p's two rows in
``res_data[64p+63:64p]``.

A layer of K columns takes K / 8 activation beats, then R / 8 passes of 2S
weight beats each, where S = ceil(K / 24). Slots past the end of a row carry
padding that the engine ignores. The engine takes one weight beat a cycle
while the result stream keeps pace.

Clocks
------

``clk`` is the core clock at 1.06 GHz. ``aclk`` must be ``clk`` divided by
two in the SoC clock controller, with its rising edges aligned to every
second rising edge of ``clk``. The crossings between the two domains use this
fixed phase and contain no synchronizers. The skew between the two clocks at
the block's ports must stay within 20 ps in either direction. The SDC adds
this skew to the uncertainty of every path between the two clocks, so a
larger skew is not covered by the sign-off.

``scan_clk`` runs at 100 MHz and is asynchronous to both. It is used only
while ``test_mode`` is high. Inside the block one clock mux on each tree
selects it.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite interface. You can
drive both from any source and release them in any order, because each is
sampled by a two-flop synchronizer in its own domain. Each reset must be held
low for its minimum length, which is given in the Resets section of the
Musala-GEMV interface. A shorter pulse can leave the two domains in
disagreement.

Port budgets
------------

The budgets are the delay outside the block, and their values are given in
the Port timing section of the Musala-GEMV interface. The SDC times them with
the driver and load below. Every port is registered inside the block, with
buffers only in between.

=============================== ============== ============== ===============
ports                           clock          modes          driver and load
=============================== ============== ============== ===============
``w_*``, ``act_*``              ``clk``        func, mbist    BUFx2, 10 fF
``res_*``                       ``clk``        func, mbist    BUFx2, 10 fF
``s_axi_*``, ``irq``            ``aclk``       func, mbist    BUFx2, 10 fF
``scan_*`` and every other      ``scan_clk``   shift          BUFx2, 10 fF
port in shift
=============================== ============== ============== ===============

The driver is ``BUFx2_ASAP7_75t_R``. If your drivers are weaker or your loads
larger, the budgets must be checked again with your figures.

Partition budgets
-----------------

The partition is signed off with the same budget on every data port. Only
buffers sit between its pins and its registers, and the top's spine
registers sit beside its pins. The table gives the input and output delay of
each port, each driven by a BUFx2 and loaded with 2 fF.

================================== ========================== ==================
ports of ``gemv_part``             ``func``, ``mbist``        ``shift``
================================== ========================== ==================
data inputs (``wt_*``, ``act_*``,  10 to 377 ps               0 to 4,000 ps
``psum_credit``, ``cfg_*``,
``bist_start``, ``rst_n``)
data outputs (``wt_credit``,       0 to 377 ps                0 to 4,000 ps
``psum_valid``, ``psum_data``,
``bist_*``)
``scan_in``, ``scan_out``          0 to 377 ps, reach no      0 to 4,000 ps
                                   flop with ``scan_en`` at 0
``test_mode``, ``scan_en``         held at 0                  held at 1
``clk``                            ``clk``, 943 ps            ``scan_clk``,
                                                              10,000 ps
================================== ========================== ==================

The 377 ps is 40% of the period, counted from the mean clock arrival of the
partition's registers. The earliest arrival of 10 ps at the data inputs
comes from the top of release 1.0, read at FF with the fast partition view.
There the earliest data reached a partition pin 31 ps (``wt_``) to 160 ps
(``rst_n``) after the partition's mean register clock, and 14 to 136 ps
with the derates taken against it. The timing views carry each input's own
hold constraint, so your timing of the top shows any path that arrives
earlier than the partition needs. Of it the top's spine register and its wire use about
150 ps, and the rest covers the difference between the clock arrivals of the
two levels, as the Partition section of the Musala-GEMV specification
derives. The values are those of ``signoff/gemv_part.toml``. Flat timing
across both levels checks the budgets as a whole (every mode, every corner).

``make record-boundary-slack`` writes the worst flat slack of any path through
each interface's pins on all four partitions, with both levels' extracted
parasitics, into ``build/records/``. The table gives it for the release run
``rel_7d6aef7`` in picoseconds, setup at SS and hold at FF. ``func`` and
``mbist`` gave the same figures.

============== ====== ============ ============ ============ ============
interface      pins   func, mbist  func, mbist  shift        shift
                      setup, SS    hold, FF     setup, SS    hold, FF
============== ====== ============ ============ ============ ============
``wt_``        488    +239.5       +43.4        +9,296.5     +59.0
``act_``       300    +225.4       +102.6       +9,282.4     +154.2
``psum_``      264    +469.6       +15.8        +9,526.6     +34.8
``cfg_``       84     +247.8       +92.0        +9,304.8     +92.0
``bist_``      152    +394.1       +15.2        +9,451.1     +15.2
``scan_``      160    untimed      untimed      +5,418.3     +85.4
``rst_n``      4      +84.6        +152.6       untimed      untimed
``clk``        4      untimed      untimed      untimed      untimed
``test_mode``  4      untimed      untimed      untimed      untimed
``scan_en``    4      untimed      untimed      untimed      untimed
============== ====== ============ ============ ============ ============

An untimed entry has no path to judge. ``clk`` carries only the clock.
``test_mode`` and ``scan_en`` are held by case analysis in every mode (0 in
``func`` and ``mbist``, 1 in ``shift``). With ``scan_en`` at 0 the scan inputs
reach no flop, and the top's ``scan_out`` ports are not timed outside
``shift``, so ``scan_`` is timed only in ``shift``. In ``shift``,
the top holds the partitions' ``rst_n`` inactive with ``test_mode``, so it is
constant there. Hold is worst at FF on every interface. At SS the hold slack
of ``wt_``, ``psum_`` and ``bist_`` is +117.5, +44.8 and +39.6 ps. ``rst_n``,
which the partitions' registers take as a synchronous reset, has the smallest
setup slack of the budgeted interfaces, +84.6 ps at SS. ``bist_`` and
``psum_`` have the smallest hold slack, +15.2 and +15.8 ps at FF.

Outline and pins
----------------

The die is a polygon of six vertices, a rectangle of 240.408 x 286.2 um less
its northeast corner. The notch is 29.376 x 125.28 um (x from 211.032 um,
y from 160.92 um) and is reserved for the NPU's local-memory controller, and
nothing of Musala-GEMV is placed or routed there. The hand-off LEF gives the
outline as an ``OVERLAP`` polygon, and its obstructions stop at the notch.
Each partition is a 96.984 x 123.66 um block whose signal pins all lie on its
south edge on M5. The two northern copies are placed R0 and the two southern
ones MX, so the same pin edge faces the spine from both rows.

=============================== ========================== ========= =======
ports                           edge                       layers    count
=============================== ========================== ========= =======
``act_*``, ``w_data[255:0]``    notch, west edge           M4, M6    322
``w_valid``, ``w_ready``,       notch, south edge          M5, M7    226
``w_data[479:256]``
``res_*``                       east column, south edge    M5, M7    258
``clk``, ``aclk``, ``rst_n``,   east edge, at the height   M4        7
``aresetn``, ``scan_clk``,      of the spine
``test_mode``, ``scan_en``
``scan_in``                     east edge, above those     M4, M6    96
``scan_out``                    east edge, below those     M4, M6    96
``s_axi_*``, ``irq``            east edge, 30 um below     M4, M6    107
                                the spine
=============================== ========================== ========= =======

The block routes signals on M1 to M7. M8 and M9 carry its power grid.

Power
-----

The top's grid has M8 and M9 straps over the whole die and reaches the
partitions through M7. You connect the chip grid to the M9 straps. Static IR
drop inside the block is budgeted at 1.0% of each rail for the top and 1.5%
for the partitions, 2.5% in all, in ``func`` and ``mbist``, with 3.5 mW for
each SRAM macro. The drop of the chip grid up to the M9 straps is outside this
budget.

Test
----

The block has 96 scan chains, and none holds more than 300 flops.

=============== ============================================================
chain           flops
=============== ============================================================
0 to 79         chain c of partition p is chain 20p + c, 205 or 206 flops
80              the ``aclk`` flops of the top (the AXI4-Lite registers)
81 to 95        the ``clk`` flops of the top
=============== ============================================================

To shift, you hold ``test_mode`` and ``scan_en`` high and clock ``scan_clk``
at up to 100 MHz. While ``test_mode`` is high the partitions' reset is held
inactive. Every scan flop inverts, so a chain of odd length returns its input
inverted. The flops of the reset synchronizers are on no chain. The test maps
give the flops of every chain in shift order.

Memory BIST runs over AXI4-Lite at core speed, with ``test_mode`` and
``scan_en`` low.

1. Write CTRL with BIST_START set.
2. Wait for BIST_DONE in STATUS, or for ``irq`` if it is enabled.
3. Read BIST_RESULT for each of the 16 macros, and BIST_FAIL in STATUS.

A pass over all 16 macros takes about 2,570 core cycles from the write
response to ``irq``. It overwrites the activations, so you load them again
before the next layer.

Views
-----

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL/`` from the signed-off databases, where LEVEL is
``gemv_part`` or ``gemv_top``. The hand-off section of the flow guide gives
the files and the checks that read them back.

=============================== ================================================
view                            file
=============================== ================================================
layout and netlist              ``LEVEL.gds``, ``LEVEL.v``
abstract                        ``LEVEL.lef``
timing views (SS, TT, FF)       ``LEVEL_slow.lib``, ``_typical``, ``_fast``
parasitics (SS, TT, FF)         ``LEVEL_SS.spef``, ``_TT``, ``_FF``
constraints of each mode        ``LEVEL_func.sdc``, ``_mbist``, ``_shift``
pin plan                        ``LEVEL_pins.csv`` and ``LEVEL_pins_summary.rst``
test map                        ``LEVEL_test_map.txt`` and its summary
=============================== ================================================

The netlist of ``gemv_top`` refers to ``gemv_part`` by name, so you need the
views of both levels for flat timing and LVS. The timing views carry the 5%
OCV derates on their setup and hold constraints, but not on their
clock-to-output arcs. Each corner's view is written in a session of its own.

Known limits
------------

* The SRAM macros have a typical view only, derated by 10%. Timing, power and
  IR drop figures that involve them are estimates.
* Only the scan shift is a sign-off mode. Capture on ``scan_clk`` is not
  timed as a mode of its own.
* The timing views' clock-to-output arcs carry no OCV derate, so they are
  about 5% optimistic. Only input setup at SS was compared against flat timing.
