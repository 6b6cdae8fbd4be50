Run 29: the frozen design rebuilt on this machine, and a trial of the response_error ECO
=======================================================================================

This machine is a new one, so no build folder of the earlier runs was left.
Run 29 rebuilt the frozen design's layout from an empty build folder, to have
a start for the ECO of ``response_error``, and tried that ECO's script on it.

The rebuild
-----------

A clean clone of ba32f66 ran ``make build/route/gateway_engine_global.odb
THREADS=8`` from 18:54 (beside run 28), was pulled to 258deae (which changes
no input of a stage up to the final layout) and went on with ``make eco
THREADS=8`` from 19:50. Global route 655 s, detailed route 8,034 s (with run
28's 8-thread start, two CI runs and the trial below beside it), final
stage 61 s::

   Detailed route: 0 router DRC markers, 175 antenna violations
   71657 cells, 793365 um2 of standard cells without taps, fill and decap

``build/final/gateway_engine.odb`` came out with md5 ef633844, byte for byte
the final layout of runs 22 to 27. The flow therefore repeats at 8 threads on
this machine too. The timing ECO's setup round started at 22:05 and had not
ended when the session's work landed, so the ECO stage's layout, which the
response_error ECO starts from in ``make signoff``, was not rebuilt here.

Trial of the ECO script on the final layout
-------------------------------------------

In a scratch clone whose build folder pointed ``build/eco/gateway_engine.odb``
at that final layout, ``eco/response_error.tcl`` (feaad60) ran with
``FIX_START`` on it, at 6 threads::

   u_apb_regs.response_error_reg: sky130_fd_sc_hd__sdfrtp_2 -> sky130_fd_sc_hd__sdfxtp_2 at 1501900 1082560, RESET_B left off net24835
   Nets rerouted: _03806_, clock_balance_94_driver_net28131, net24835, net26378, response_error, u_apb_regs.state\[1\]
   Route stopped on a pin of g_lane\[1\].u_check_lane.write_valid_reg without access (DRT-1231); its nets are rerouted too, in session 2
   Router DRC markers: 0
   Antenna violations: 175 nets
   Scan chains: 12898 flops traced from scan_in to scan_out
   End: 71657 cells, 793360 um2 of standard cells without taps, fill and decap

The first session's route stopped on the pin that stopped the timing ECO's
route in run 25, so the script now hands over to a new session as the
timing ECO does (feaad60; the first try, at 0dae410, stopped there). The 175
antenna nets are the final layout's own, which the timing ECO repairs in the
real order, and the script failed on them at its end as it should. The two
sessions took about 21 minutes.

On that output, ``signoff run signoff/gateway_engine_fix.toml --only
frozen,equiv,rtl``::

   PASS  equiv        6 of 6 items passed, 119 s
   PASS  frozen       5 of 5 items passed, 206 s
   PASS  rtl          7 of 7 items passed, 487 s

equiv proved every register of the layout against the patched RTL's
synthesis, ``rtl`` proved 12,865 of 12,930 next states against the patched
RTL (the same 65 points as before rest on 20,000 random cycles, with no
difference) and every register's reset, so ``response_error_reg`` has none.
frozen read ``cells_resized`` 1, ``cells_added``, ``cells_removed`` and
``cells_moved`` 0 and ``nets_rerouted`` 14, with no change to ports, clock
tree, pins, pin order or outline. Those figures became the ECO's own goals in
its configuration (at most 1 resized cell, none added, removed or moved, at
most 20 nets rerouted), and a run of ``--only frozen,goals`` on the trial
passed them (the locked goals on the burst and the die area failed there for
want of the figures that ``--only`` leaves out).

What was not run
----------------

The ECO's layout proper (on the timing ECO's layout), its extraction,
reports, GDS and picture, its whole sign-off and the own checks on it were
not run, nor the timing of the trial's layout. The trial's start had the
final layout's antenna violations, so its route is a test of the script, not
a result.
