Partition at G = 3: routed with the flow fixes, first SIGNOFF PASS
==================================================================

The partition was built from synthesis with the settings of the flow-fix
record (``SLEW_MARGIN = 15``, ``SKIP_BUFFER_REMOVAL = 1``,
``HOLD_SLACK_MARGIN = 20`` and the ``scan_out`` buffers) by
``make gemv_part-final NUM_CORES=8``, and signed off with
``signoff run signoff/gemv_part.toml --record``.

.. code-block:: text

   SIGNOFF PASS gemv_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Stages
------

================ ========== ===============================================
stage            time       note
================ ========== ===============================================
synthesis        1 m 06 s   21,121 cells
floorplan        0 m 55 s   4,118 flops swapped to SDFH, 79 clock gates
global placement 2 m 51 s   20 chains of 205 or 206 flops
clock tree       2 m 08 s   2,877 hold buffers; setup +1.4 ps, hold +19.7 ps
                            (flow figures)
route            51 m 45 s  397 hold buffers at global route; detailed
                            route 46 m 40 s, clean after 8 iterations
final and GDS    1 m 31 s
================ ========== ===============================================

The machine was shared with two other jobs during detailed routing. The
markers fell as follows:

================ ============
iteration        markers
================ ============
0                6,814
1                963
2                713
3                61
4                6
5                3
6                3
7                0
================ ============

Sign-off figures
----------------

.. code-block:: text

   setup/func/SS  0.034337 ns, gen_group[2].u_ctrl.d_last$_DFFE_PP_/QN to gen_group[1].u_ctrl.word[1]$_SDFFE_PN0P_/D
   hold/func/FF   0.009619 ns, act_data_q[48]$_DFFE_PP_/QN to gen_bank[2].u_sram.u_macro/wd_in[48]
   hold/mbist/FF  0.011397 ns, cfg_words[5] to cfg_words_q[5]$_SDFF_PN0_/D
   slew/func/SS   0 pins over; worst place2179/A 0.2703 ns (at most 0.32)
   drop/VDD       0.606 % (at most 1.5), 4.24 mV at hold9694 (76.869, 38.07)
   drop/VSS       0.48486 % (at most 1.5), 3.39 mV at clkbuf_0_clk_regs (46.926, 36.72)
   total          41.62 mW on the run test=workload,seed=1, mode func, corner TT
   mutants/all    90 % (at least 85), 27 of 30 caught

=================================== ============== ==============
figure                              first run      this run
=================================== ============== ==============
setup WNS, SS (ps)                  +48.9          +34.3
hold WNS, FF (ps)                   -1.5           +9.6
pins over the slew limit, SS        37             0
``scan_out`` ports on a buffer      0 of 20        20 of 20
cell area (um2)                     3,775          3,994
wire length (um)                    121,982        127,415
power, TT, workload (mW)            41.27          41.62
static drop VDD / VSS               within limit   0.61% / 0.48%
verdict                             FAIL, 22 of 27 PASS, 27 of 27
=================================== ============== ==============

The drop and power figures rest on the abstract SRAM model (3.5 mW a macro
added to its typical view), so they are estimates, as are the paths that touch
the macros, whose timing views are typical only.

Not run or not checked
----------------------

* The ``mbist`` variant of power and drop (``make signoff`` runs it) was not
  run on this database.
* The project's own checks on this database are recorded apart.
