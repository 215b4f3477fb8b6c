signoff-1: first whole sign-off run
===================================

``signoff run signoff/tsa.toml`` on the layout of run route-1, all checks,
both modes, the kit's three corners. It took 48 minutes on 6 cores.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 43 s
           fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], tod_time[0], tod_time[10], tod_time[11] and 13 more
   FAIL  crossings    1 of 2 items passed, 188 s
           fail unlisted/func: 1075 crossings with no [[crossing]] entry: core_ready (clk) to u_regs.u_sync_ready.stage_q[0] (pclk), ...
   PASS  slack        39 of 39 items passed, 508 s
   PASS  ir           2 of 2 items passed, 2018 s
   PASS  gatesim      24 of 24 items passed, 2560 s
   PASS  mutants      2 of 2 items passed, 2761 s
   PASS  drc          3 of 3 items passed, 2870 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... synth_cells=37753 die_area_um2=5.9232e+06 core_area_um2=5.8169e+06 cell_area_um2=1.133e+06
            power_mw=24.88 period_ns=8.51 setup_slack_ns=0.67037 hold_slack_ns=0.042843
   SIGNOFF FAIL tsa (not signed off): 27 passed; failed: structure, crossings, record

Every timing, layout and deck check passed at the first run: setup slack
+0.670 ns and hold +0.043 ns over every mode and corner, no router or DRC
marker, LVS clean, and the static IR drop within 3% per rail with the
block fed at the 3,024 crossings of its TopMetal1 straps with the top's
TopMetal2 straps at 75.6 um. Three items failed, none of them in the
design:

- structure: the APB byte address bits and the 16 fraction bits of
  ``tod_time`` are read by nothing, as the specification says. They are now
  listed under ``[[allow]]`` with that reason.
- crossings: no ``[[crossing]]`` entry was written yet. The entries now
  name the status and handshake synchronizers, both resets and the three
  groups of held registers, from the drafts that this run wrote.
- record: ``runs/signoff.csv`` did not exist; the next run records it.

Not checked by this run: DRC density (the deck's note), and the insides of
the kit's SRAM macros, which DRC and LVS take as black boxes. 97 of 38,404
compare points of the RTL check (the PCR loop's dT x F product) rest on
20,000 random cycles instead of a proof.
