Run 30: the timing ECO and the ECO of response_error on run 29's final layout, signed off
=========================================================================================

Run 30 is ``make -j6 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean
clone beside the project, whose build folder was run 29's: the stages up to
the final layout, made there from an empty build folder at 258deae (final
odb md5 ef633844, as runs 22 to 27), and the patched RTL copy's synthesis.
make kept those stages, since no file they read had changed, and ran the
timing ECO's three rounds, the ECO of ``response_error``, the views of both
layouts, both sign-offs side by side and the own checks.

First start, and the change it called for
------------------------------------------

The first start, at 4a815ca from 00:57, ran the setup round in 4,612 s (the
same figures as run 27's round below). The hold round then stopped in its
second antenna pass::

   Antenna pass: 1 nets rerouted
   [ERROR ODB-0269] Unable to open <stray bytes>/... to write markers

The incremental global route writes its congestion report to a name that
OpenROAD holds only as a pointer to the string given, and that string is gone
by the time the report is written. Every round's report had gone to a file
named by stray bytes in the working folder (a file named by the single byte
0x05 held 47 congestion markers of the hold round's first route); in this
pass the stray name held a slash and could not be opened. e28e301 drops the
report file from the ECO rounds and from the response_error ECO. A session
on the setup round's database ran ``global_route -start_incremental`` and
``-end_incremental -allow_congestion -congestion_iterations 0`` without a
report file: it returned with no file written. That change is an input of
all three rounds, so make ran them again from the setup round, at e28e301,
from 02:57.

The timing ECO
--------------

The three rounds took the same steps to the same figures as run 27's on the
same final layout (setup round: the useful-skew bound delayed no branch,
-0.114 ns on 12 endpoints, -0.112 ns on 3 after sizing, +0.007 ns after
repair; its route stopped on lane 1's ``write_valid_reg/RESET_B`` with
DRT-1231 and went on in a second session):

.. list-table::
   :header-rows: 1

   * - round
     - time (s)
     - result
   * - setup at ss
     - 5,107
     - +0.007 ns before the reroute; 404 cells added, 334 nets rerouted; 8
       antenna nets repaired beside their pins; 0 markers, 0 antennas
   * - hold at ff
     - 1,919
     - -0.090 ns on 24 endpoints to +0.039 ns; 149 cells added, 295 nets
       rerouted; two antenna passes of one net each (the second is the one
       that stopped the first start); 0 markers, 0 antennas
   * - slew at ss
     - 717
     - 11 slew pins and 1 capacitance pin before; 1 resized cell and 4
       repeaters; 0 markers, 0 antennas; 12,898 flops traced in the scan
       chains

The flow's reports on the ECO layout, extracted: setup +0.019 ns at ss, hold
+0.035 ns at ff in both modes, 72,229 cells and 796,395 um2 (taps, fill and
decap aside), as in run 27.

The ECO of response_error
-------------------------

``eco/response_error.tcl`` on that layout, in one session of about 7
minutes (no DRT-1231 this time)::

   u_apb_regs.response_error_reg: sky130_fd_sc_hd__sdfrtp_2 -> sky130_fd_sc_hd__sdfxtp_2 at 1501900 1082560, RESET_B left off net24835
   Nets rerouted: _03806_, clock_balance_94_driver_net28131, net24835, net26378, response_error, u_apb_regs.state\[1\]
   Router DRC markers: 0
   Antenna violations: 0 nets
   Scan chains: 12898 flops traced from scan_in to scan_out
   End: 72229 cells, 796390 um2 of standard cells without taps, fill and decap

Its extracted reports read the same worst slacks as the timing ECO's layout:
setup +0.019 ns at ss, hold +0.035 ns at ff.

Sign-off
--------

Both sign-offs ran side by side from 05:19, 8 jobs each; drc ended last::

   SIGNOFF PASS gateway_engine_fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gateway_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mended layout (``signoff/gateway_engine_fix.toml``, whose ``--record``
renewed ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design's layout
     - mended layout
   * - setup slack, ss (ns)
     - +0.019
     - +0.019
   * - hold slack, ff (ns)
     - +0.030
     - +0.030
   * - clock slew at tt (ps)
     - 146.0
     - 146.0
   * - cells synthesized
     - 47,750
     - 47,606
   * - cell area (um2)
     - 796,395
     - 796,390
   * - timed endpoints
     - 54,014
     - 54,013
   * - power, workload at tt (mW)
     - 127.86
     - 127.86
   * - mutants caught, all / control
     - 96.7% / 90% (survivors 18, 99, 108)
     - 96.7% / 90% (survivors 18, 99, 109)
   * - line and branch coverage
     - 99.624% / 99.616%
     - 99.624% / 99.618%

The mended layout's ``bench`` passed 17 of 17 items with the ``rst_n`` sweep
of the ``resets`` run, ``rtl`` proved every register's clock and reset
against the patched RTL, and ``frozen`` read ports, clock tree, pins, pin
order and outline unchanged from the timing ECO's layout, with the goals
``cells_resized`` 1, ``cells_added``, ``cells_removed`` and ``cells_moved`` 0
and ``nets_rerouted`` 7 (the trial of run 29: 14). The frozen design's
figures equal run 27's.

Own checks
----------

Run by hand beside the sign-offs, with their own output folders
(``build/fix/checks-hand`` and ``build/fix/reports-hand`` for the mended
layout, ``build/checks-hand`` and ``build/reports-hand`` for the frozen
design's):

- Scan shift passes on both netlists: 12,898 flops in chains of 1,611 to
  1,613, each pattern out intact.
- Four-state passes on the synthesized and layout netlists of each.
- The clock report fails on insertion at ss alone, on both: clk_core 5.341
  ns, clk_half 5.025, clk_qtr 4.944, scan_clk 5.870; pclk 5.132 ns on the
  mended layout against 5.125 on the frozen one (the reroute of
  ``clock_balance_94_driver_net28131``). Skew within clk_core 0.577 ns at
  ss, 0.367 at tt and 0.249 at ff; every crossing pair within -0.317 to
  +0.244 ns.
- The three self-tests, on the mended layout, each failed its damaged copy.

``make signoff`` runs the same checks again after both sign-offs; that pass
had not ended when this record landed, so its results are not quoted.

Views
-----

``make -j2 views THREADS=8`` (from 9033915's rules, now from ``build/fix``)
built 14 files and passed all 8 read-backs; ``make views-selftest`` saw each
read-back fail on its damaged view. The timing model's check against the
block at ss: input +0.316 / +0.310 ns and output +0.331 / +0.331 ns of
model minus block (setup / hold), within 2 ps without derates.

What is still open
------------------

- Clock insertion at ss (pending row ``clock_report``).
- The layout is not one ``make signoff`` from an empty build folder: the
  stages up to the final layout are run 29's, made from an empty folder at
  258deae with the same files.
- The placement and route stages still name congestion report files, which
  the same OpenROAD fault can send to a stray name.
