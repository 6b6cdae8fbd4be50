Run 28: a new run from the RTL with response_error's reset taken off
=====================================================================

The register mend of response_error (an access that must fail lost its
``apb_pslverr`` when ``rst_n`` asserted after the core had acknowledged it)
was first made in ``rtl/apb_regs.sv`` (c437f61), and run 28 started the whole
flow from it: ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean
clone (``/work/run28``), from an empty build folder, at 17:49. Beside it, the
same make target at 8 threads from another empty folder, and a clone of
ba32f66 (the frozen RTL) run to the global route at 8 threads for comparison.

The other qualified crossings were read for the same pattern (data that a
reset changes while the other side may still sample it). ``response_rdata``
and the bridge's request registers have no reset. The request registers load
only while the bridge may start a request, which ``apb_presetn`` holds off,
and after its release the bridge's busy synchronizer keeps them for at least
two pclk edges (40 ns), past the last core edge that can still see the
dropped request high (three core edges, 36 ns). A core reset puts the core in
its settle state, which takes no request until the request has been seen
low. So ``response_error`` was the only case; the crossing entries say so.

What happened
-------------

Synthesis, placement and the tree ran as usual (global placement 306 s,
detailed placement 159 s, tree 116 s). The global route overflowed 504 tracks,
against 281 in every run since run 22, and its repair step stopped::

   balance: branch latency 4.730 ns lowest, 4.965 ns median, 6.199 ns highest
   balance: late branch leaf clock_balance_128_driver_net27763, 1 sinks, 6.199 ns
   balance: after balancing, branch latency 5.950 ns lowest, APB tree 6.253 ns
   final |      34 |    1681 |      267 |      9 |   342 |    +0.3% |   -1.205 | ...
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The 8-thread run gave the same synthesis netlist and the same placement (HPWL
3,046,868 um after detailed placement at 12 and at 8 threads), so it was
stopped at the tree. The frozen RTL, placed by the same flow on this machine,
overflowed the 281 tracks of runs 22 to 27 again:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (ba32f66)
     - changed RTL (c437f61)
   * - synthesized cells
     - 47,758
     - 47,614
   * - HPWL after detailed placement (um)
     - 2,837,915
     - 3,046,868
   * - global-route overflow (tracks)
     - 281
     - 504
   * - setup at ss, global route, before repair (ns)
     - -2.571 (495 endpoints)
     - -5.756 (708 endpoints)
   * - latest clock branch before balancing (ns)
     - 5.454
     - 6.199 (one leaf with one sink)
   * - earliest branch after balancing (ns)
     - 5.205
     - 5.950
   * - setup after the repair at global route (ns)
     - -0.284 (66 endpoints)
     - -1.205 (278 endpoints), then GRT-0232

Diagnosis
---------

One register without reset changed 144 cells of the synthesis netlist, and
the placer then found a placement with 7% more wire. The worst paths moved to
lane 1's beat select into its payload queue (-5.756 ns before repair), and a
single clock sink far from its leaf made balancing delay every branch by
about 0.75 ns more than on the frozen netlist. That is more than the repair
at global route could recover, and its incremental route gave up on the
congestion. The placement was not worked on further here: a run from the
changed RTL takes about six hours on this machine with the ECO and the
sign-off, and its outcome rests on a new placement.

What followed
-------------

The requirements ask for a change to a laid-out design to go in as an ECO on
the frozen design's database, with the RTL and bench change as a patch. The
mend went back out of ``rtl/`` (258deae) into ``eco/response_error.patch``,
with the bench's ``rst_n`` sweep, and ``eco/response_error.tcl`` makes the
same change on the layout (0dae410). The frozen design's layout is the one
that runs 22 to 27 reproduced, so its timing is known.
