eco-3: revision 3 as a metal-only ECO on revision 2
===================================================

Revision 3 (``CTRL`` bit 5, ``quiet_new_pid``) was carried onto revision
2's routed database by spare cells and wires alone. ``make eco3`` started
from revision 2's routed files, checked against ``flow/eco/eco2.sha256``,
and wrote ``build/eco3``. No cell was added, moved, removed or resized, and
fill and taps are those of revision 2. A clean rebuild gave a byte-identical
DEF.

Patch
-----

Revision 3's synthesis against revision 2's final netlist finds seven
changed endpoints. Two of them (``u_pcr/u_update/repetition_q`` and
``u_regs/apb_prdata[4]``) have the same function in revision 2's synthesis
and in revision 3's, and differ from the layout only in states that it
never reaches, so the patch leaves them (``--reference``). The other five
are corrected inside their cones (``--rectify-inside``), which left 15
gates and the two flops of the bit, against 142 gates of the first trial.

.. list-table::
   :header-rows: 1

   * - endpoints
     - correction
     - gates
   * - ``u_check`` ``chk_rec_valid``, ``tail_valid_q``, ``u_gate_head``,
       ``u_gate_tail``
     - the kill term ``quiet & new_q & ~(cc_error | tei | scrambled |
       interval_error) & verdict_send & ~scan_push``; ``net6108`` (the
       record push's inverted copy) is ORed with it on two loads, and
       ``u_check/_0315_`` (the push) is ANDed with its complement on two
       loads
     - 7
   * - ``u_regs/apb_prdata[5]``
     - ``u_regs/_00675_`` and ``u_regs/_00685_``, two inputs of the
       ``nand4`` that drives the bit's data, held low while ``ctrl_q[4]``,
       the setup strobe of the idle state (``_00075_``) and the word 2
       decode (``_00286_``) are set
     - 4
   * - ``u_regs/ctrl_q[4]`` (new)
     - write enable of word 2 and the hold mux of its data
     - 4

Spare cells
-----------

The mapping (``build/eco3/spare_map.txt``) puts the 15 gates on 19 spare
gates and the two flops on spare scan flops. Six gates have no spare of
their cell (``nand4``, ``nor2b``, ``a22oi``, ``inv_1``) and are built of the
spare types, each build checked by truth table. Distances are from each
gate's estimated place.

.. list-table::
   :header-rows: 1

   * - patch cell
     - spares
     - um
     - reason
   * - eco3_g3 ``nor2``
     - spare_grid_3_3_3
     - 7
     - same cell
   * - eco3_g6 ``nor2``
     - spare_grid_3_3_2
     - 16
     - same cell
   * - eco3_g7 ``nand4``
     - spare_grid_3_3_1, _0, _7
     - 64, 82, 55
     - ``nand2`` + ``nand2`` + ``or2``
   * - eco3_g9 ``nor2b``
     - spare_grid_3_3_9
     - 12
     - ``mux2`` with ``A1`` low
   * - eco3_g11 ``nor2b``
     - spare_grid_3_3_5, _6
     - 34, 44
     - ``inv`` + ``and2``
   * - eco3_g13 ``or2``
     - spare_grid_4_3_7
     - 134
     - same cell
   * - eco3_g15 ``nor2b``
     - spare_grid_4_3_9
     - 102
     - ``mux2`` with ``A1`` low
   * - eco3_g18 ``and2``
     - spare_regs_4_6
     - 68
     - same cell
   * - eco3_g20 ``and2``
     - spare_grid_5_4_6
     - 70
     - same cell
   * - eco3_g22, eco3_g24 ``nor2b``
     - spare_grid_5_4_9, spare_regs_5_9
     - 151, 184
     - ``mux2`` with ``A1`` low
   * - eco3_g29 ``nand2``
     - spare_regs_4_10
     - 49
     - ``a21oi`` with ``B1`` low, nearer than a free ``nand2``
   * - eco3_g30 ``inv``
     - spare_regs_4_2
     - 103
     - ``nor2`` with both inputs joined
   * - eco3_g31 ``a22oi``
     - spare_regs_2_6, _10
     - 191, 183
     - ``and2`` + ``a21oi``
   * - eco3_g32 ``inv``
     - spare_regs_4_4
     - 158
     - ``inv_2``
   * - ``u_regs/core_ctrl_q[4]``
     - spare_regs_0_13
     - 464
     - spare flop beside the register file; its output runs to ``u_check``
   * - ``u_regs/ctrl_q[4]``
     - spare_regs_4_13
     - 170
     - spare flop beside the register file

``spare_regs_4_13`` is clocked from ``clknet_leaf_11_pclk`` (5 loads with
it) and reset from ``reset_tree_1_0_65_out``; ``spare_regs_0_13`` from
``clknet_leaf_86_u_regs__00059_``, a leaf of the apply gate (8 loads with
it) and from ``reset_tree_0_top_out``, since every leaf of the ``rst_n``
tree near it was full. They went into chains 6 and 14, ahead of
``u_regs/core_streams_q[7]`` and ``u_regs/release_error_q``.

Routing
-------

52 nets were rerouted: the patch's 26 new nets, the moved loads' nets, the
two clock leaves, two reset nets, two scan enable nets, the spare groups'
tie nets and the two tie buffers' nets that now have no load. Their wire
went from 7,710 um to 12,466 um (+4,757 um); the core copy's output to
``u_check`` (862 um) and the pclk reset leaf (+482 um) are the longest.
The router reported 0 violations and ``check_antennas`` 0 nets, with no
diode added. The layout step took 32 s, the final stage 18 s.

Timing
------

Touched paths in the layout script, and the sign-off run's slack at the
changed endpoints (function mode):

.. list-table::
   :header-rows: 1

   * - slow corner, setup
     - revision 2
     - global route
     - detailed route
     - sign-off
   * - touched paths, worst
     -
     - 0.932
     - 1.119
     -
   * - ``u_check/u_gate_tail`` GATE
     - 0.800
     -
     -
     - 0.730
   * - ``u_check/u_gate_head`` GATE
     - 1.523
     -
     -
     - 1.522
   * - ``u_check/tail_valid_q`` D
     - 2.487
     -
     -
     - 2.224
   * - ``u_check/chk_rec_valid`` D
     - 2.620
     -
     -
     - 2.295
   * - ``u_regs/apb_prdata[5]`` D
     - 2.178
     -
     -
     - 1.215

Hold at the fast corner did not move at these endpoints (0.348 ns at
``apb_prdata[5]``, 0.379 ns at ``tail_valid_q``).

A first mapping took the kill term from the last copy of the push
(``net6107``) through two ``mux2`` spares, and sign-off read -0.597 ns at
``u_gate_tail`` where the layout script had read +0.019 ns. The patch now
takes the earliest start net that serves, which left the ``or2`` alone on
that path.

Checks
------

``make signoff-eco3 SIGNOFF_FLAGS=--record`` at commit d69ea1d rebuilt
revision 2 and revision 3 and ran the following.

.. code-block:: text

   cells added 0, moved 0, removed 0, resized 0; fill and tap cells added 0, removed 0
   eco: 16 scan chains of 12489 flops
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   ok    119236 grid shapes of 2 special nets compared
   ok    16 chains hold all 12489 scan flops
   PASS  frozen       6 of 6 items passed, 226 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  slack        39 of 39 items passed, 1772 s
   PASS  drc          3 of 3 items passed, 3080 s
   PASS  mutants      2 of 2 items passed, 3995 s
   figures: synth_cells=41279 cell_area_um2=1.2261e+06 power_mw=28.645
            setup_slack_ns=0.73032 hold_slack_ns=0.024403
   SIGNOFF PASS tsa_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check keeps ``base_layers`` against revision 2's DEF, so every
cell, filler and tap is the same and in the same place. Its exceptions are
the two spare flops, which are new sinks of the clock tree, and the two
buffers ``rebuffer18072`` and ``rebuffer18076`` that held their clock pins
at the tie level and now drive no clock pin. The crossing of the bit from
``pclk`` to ``clk`` needed its own entry in ``signoff/tsa_eco3.toml``,
since the spare flops keep their names and the applied registers' entry
goes by the RTL's.

The worst setup slack went from +0.747 ns (revision 2) to +0.730 ns, at
``u_check/u_gate_tail``; hold is unchanged at +0.024 ns. The drop is 0.22%
at both rails, as before. An earlier patch was found not equivalent at
``apb_prdata[5]``, where it had taken a clock gate's enable for a condition
on the register's data, so the check was seen to fail once.

Open
----

- ``spare_regs_0_13`` joined a clock leaf that now has 8 sinks, the fanout
  limit, and the reset tree's top net, since the leaves near it were full.
  A spare-cell plan for later changes should leave a free sink on a leaf
  and a free reset load beside each spare flop.
- No patch gate found a spare of its own cell among ``nand4``, ``nor2b``
  and ``a22oi``; builds of the spare types stood in, at up to 191 um.
- The patch search rests on simulation patterns; the equivalence check is
  what proves the result.
