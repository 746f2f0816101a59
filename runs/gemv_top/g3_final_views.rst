Top on the partition's final views at G = 3
============================================

The top was built again from synthesis on partition views written from the
partition's final database (``6_final.odb`` of 02:07, with its SPEF), and
its GDS now holds the partition's own layout. The run also carries three
flow changes against the open items of the route record at G = 3: the own
scan ports are buffered, the wires behind the moved port buffers are
repaired, and the flow times hold on the own chain inputs. RTL is as of
commit d59534c, flow and constraints as of commit 3e33963, with the GDS setting changed in the final stage.

.. code-block:: text

   views: gemv_part slow written from 6_final.odb
   views: gemv_part typical written from 6_final.odb
   views: gemv_part fast written from 6_final.odb

The abstract LEF is the same as before. The partition's tree depth, read
from the views, fell from 251 to 229.6 ps at SS (145.7 ps at FF).

Flow changes
------------

The chains 80 to 95 are stitched after global placement, and the flow buffers
the ports before that, so every own ``scan_in`` and ``scan_out`` reached its
flop with no buffer. The placement hook now puts a BUFx2 on each of the 32
ports (``scan_port_in80`` and so on) and moves it onto its pin with the
other port buffers.

The move itself left the output buffers' inputs on long wires. The hook now
runs ``repair_design -slew_margin 20`` after the move, which found 98 slew
violations and added 111 buffers. The margin allows for routed wires that
come out longer than the placement estimate.

The flow times only func, where the scan inputs were false paths, so the
shift paths from ``scan_in[80]`` to ``[95]`` never saw hold repair. With
``GEMV_TEST_PINS_FREE`` set, the func SDC now keeps setup false on those 16
inputs but times hold from the mean clock arrival, with 25 ps more than the
other ports because shift clocks the same flops through ``scan_clk``. The
first try stopped in the clock tree stage, when the hook read the SDC again:

.. code-block:: text

   Error: gemv_top_func.sdc, 50 scan_in[80] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The own chain inputs now get only delays from the mean arrival in the flow,
and the sign-off reading of the SDC is unchanged. The rerun started at the
clock tree stage from the placed database of the first try, because the fix
does not touch placement (``make -o gemv_top-dplace gemv_top-final``). Note
that the stamps of synthesis to detailed placement hold the SDC of the first
try, so the next ``make gemv_top-final`` runs the top again from synthesis.

Results
-------

=================================== ========================= =========================
figure                              clock-tree views          final views
=================================== ========================= =========================
partition tree depth (views, SS)    251 ps                    229.6 ps
registers after the tree (SS mean)  485 ps                    470.5 ps, partitions
                                                              within 8 ps, aclk 481.6
setup WNS, TNS after the tree       -8.5 ps, -33.1 ps         -7.9 ps, -15.5 ps
hold after the tree                 +9.6 ps, 1,283 buffers    +9.4 ps, 2,242 buffers
global route                        no overflow, 289.5 mm     no overflow, 290.2 mm
after global route repair           -21.3 ps, -81.3 ps (4),   -8.9 ps, -22.1 ps (4),
                                    273 hold buffers          231 hold buffers
detailed route                      0 after 6 iterations      0 after 5 iterations (4,819,
                                                              450, 270, 6, 0)
=================================== ========================= =========================

.. code-block:: text

   [INFO FLW-0961] place: 32 own scan ports buffered
   [INFO FLW-0960] place: 997 port buffers moved onto their pins
   [INFO RSZ-0034] Found 98 slew violations.
   [INFO RSZ-0038] Inserted 111 buffers in 88 nets.
   [INFO RSZ-0032] Inserted 2242 hold buffers.
   worst slack max -7.90
   worst slack min 9.41
   tns max -15.53

The hold repair after the tree took 2,242 buffers, against 1,283 before.
Its worst endpoints were ``SI`` pins of the result buffer's spare registers
(-58 ps at the start), and the cause of the increase was not traced.
The remaining setup misses after global route are again the result buffer's
split clock gates enabled from ``res_ready`` (``_13951__split_3/ENA``).

Detailed routing took 30 min 18 s on 8 threads (11.4 GB at peak) on a busy
machine.

The first GDS merge stopped on the memories:

.. code-block:: text

   [ERROR] LEF Cell 'fakeram_256x64' has no matching GDS/OAS cell. Cell will be empty.

The top had allowed only the empty partition cell and so had overridden the
platform's ``fakeram.*``. ``GDS_ALLOW_EMPTY`` now keeps ``fakeram.*`` in both
cases, and the final stage alone was run again (``make -o gemv_top-route
gemv_top-final``).

Sign-off
--------

The whole run (``signoff run signoff/gemv_top.toml --out
build/signoff/gemv_top``) on the new GDS found the layout functionally wrong.
The lines below are the tool's, and drc had not ended when this record was
written.

.. code-block:: text

   FAIL  structure  loop: (scan_port_out81), (scan_port_out95)
                    undriven: hold3933.A, hold3935.A, ... and 11 more
                    drivers: scan_in[80], scan_in[81], ... and 13 more
   FAIL  equiv      outputs: 1 of 301 outputs differ: res_data[249]
                    registers: 1 of 3524 differ: u_wt_ingress.spine_data[186]
   FAIL  gatesim    final/test=workload: result beat 0 ... expected ... (cycle 207)
   FAIL  slack      setup/func/SS: -25.3 ps, res_ready to _13951__split_2/ENA
                    hold/func/FF: -0.6 ps, gen_buffer[3].entry[2][57] to spare_data[189]/SI
   FAIL  clocks     slew/func/TT: 191.85 ps, u_result_buffer.spare_data[187]/CLK
   FAIL  electrical slew/func/SS: 7 pins over, worst place2853/A 385 ps
   PASS  routing, placement, grid, macros, crossings, constrained, sdc,
         exceptions, parasitics, corners, coverage, mutants, bench, design, size

The loops, the undriven hold buffer inputs and the scan inputs with two
drivers all sit on the nets of the own scan ports, which the placement hook
had cut and rejoined through new buffers. The hook's port buffers are
withdrawn from ``place.tcl``, so the scripts again build the top as in the
route run before (runs/gemv_top/g3_route.rst), in which equiv, rtl and
gatesim passed. The mismatch at ``u_wt_ingress.spine_data[186]`` was not
traced to its cause in this session, and the next run must show whether it
goes with the hook.

======================== ======================= =========================
item                     route run before        this run
======================== ======================= =========================
equiv, rtl, gatesim      pass                    fail
setup at SS              +2.9 ps                 -25.3 ps
electrical slew at SS    29 pins, 420 ps         7 pins, 385 ps
own scan port buffers    30 missing              inserted, with loops
======================== ======================= =========================

Failed, not run or not checked
------------------------------

- The whole sign-off run on the new layout had no verdict when this record
  was written. The figures above are the flow's own.
- The stages from synthesis to detailed placement ran with an earlier text
  of the func SDC, and the stamps of the clock tree, route and final stages
  were written over that placement. The next ``make gemv_top-final`` runs
  from synthesis.
- The partition's ``6_final.odb`` was last written at 02:07 and did not change
  while the top was built.
- The cause of the larger hold repair after the tree (2,242 buffers) was not
  traced.
- Flat timing across both levels was not run.
