Musala-GEMV integration notes
=============================

Musala-GEMV is delivered as one hard macro, ``gemv_top``, which contains four
placements of the hardened partition ``gemv_part``. You place it in the NPU
with its notch around the local-memory controller, connect the weight,
activation and result streams, AXI4-Lite, the interrupt and the test pins,
and feed it a core clock and a half-rate AXI clock. The ports and registers
are given in the Musala-GEMV interface, and the design behind them in the
Musala-GEMV specification.

What you receive
----------------

The Makefile builds every view from a clean checkout with the installed
tools. Built views land under ``build/``, which is not part of the
repository. Views that are written by hand are committed.

============================== ============================================
view                           where
============================== ============================================
GDS and final database         ``build/LEVEL/results/asap7/LEVEL/base/``
                               after ``make LEVEL-final``
LEF abstract, Liberty model,   ``build/handoff/LEVEL/``, built by the
netlist and SPEF               Makefile from the final database
SDC of each mode               committed in ``constraints/``, one file for
                               each level and mode (``func``, ``shift``,
                               ``mbist``)
partition budgets              the SDC of ``gemv_part``, committed in
                               ``constraints/``
pin plan                       committed as the pin scripts in
                               ``flow/gemv_part/`` and ``flow/gemv_top/``,
                               and in the LEF abstract of each level
test maps                      ``build/handoff/LEVEL/``, written when the
                               chains are stitched
sign-off limits                committed in ``signoff/``
============================== ============================================

LEVEL is ``gemv_part`` or ``gemv_top``. The netlist of ``gemv_top`` refers to
``gemv_part`` by name, so you need the views of both levels for flat timing
and LVS.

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
disagreement. What a reset of one domain alone does is given in the same
section.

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

Outline and pins
----------------

The outline is a rectangle less its northeast corner. The notch is reserved
for the NPU's local-memory controller, and nothing of Musala-GEMV is placed
or routed there.

==================================== =====================================
pins                                 edge
==================================== =====================================
weights and activations              inner edges of the notch (south and
                                     west)
results                              south edge of the east column
AXI4-Lite, ``irq``, clocks, resets   east edge
test pins and scan chain ends        east edge
==================================== =====================================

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

The block has 96 scan chains. Chains 0 to 79 run through the partitions and
chains 80 to 95 through the top, and none holds more than 300 flops. To
shift, you hold ``test_mode`` and ``scan_en`` high and clock ``scan_clk`` at
up to 100 MHz. While ``test_mode`` is high the partitions' reset is held
inactive. The test maps give the flops of every chain in shift order.

Memory BIST runs over AXI4-Lite at core speed, with ``test_mode`` and
``scan_en`` low.

1. Write CTRL with BIST_START set.
2. Wait for BIST_DONE in STATUS, or for ``irq`` if it is enabled.
3. Read BIST_RESULT for each of the 16 macros, and BIST_FAIL in STATUS.

A pass over all 16 macros takes a little more than 2,560 core cycles and
overwrites the activations, so you load them again before the next layer.

Known limits
------------

* The design is not signed off. Until it is, the views come from a trial
  netlist and trial runs of the flow.
* The SRAM macros have a typical view only, derated by 10%. Timing, power and
  IR drop figures that involve them are estimates.
* Only the scan shift is a sign-off mode. Capture on ``scan_clk`` is not
  timed as a mode of its own.
* The die outline and the spine height are placeholders until RTL freeze.
