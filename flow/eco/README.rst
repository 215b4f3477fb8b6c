Functional ECOs
===============

A revision of the RTL is carried onto the routed netlist-freeze layout
without a new floorplan, clock tree, grid or pin placement. Only the fan-in
cones of registers whose next state changes are rebuilt, and every other
cell stays where it is. ``make eco1`` and ``make eco2`` run the steps below
into ``build/eco1`` and ``build/eco2``, and each step notes its wall time in
``times.txt`` there.

.. list-table::
   :header-rows: 1

   * - step
     - does
     - writes
   * - start
     - checks the freeze database against the sums in
       ``flow/eco/freeze.sha256`` and stops on any difference
     - ``start.txt``
   * - synthesis
     - synthesizes the revision's RTL as ``make synth`` does and flattens the
       netlist, so that its names follow the layout's
     - ``synth/``
   * - patch
     - compares the revision's netlist with the freeze netlist and writes the
       edit list
     - ``patch/edits.txt``, ``patch/summary.txt``
   * - layout
     - applies the edit list to the routed database, repairs the touched paths
       where needed and routes them
     - ``layout/``
   * - final
     - the base's final stage: report, DEF and the GDS merge with the memories
     - ``tsa.def``, ``tsa.gds``, ``orfs/``
   * - count
     - counts cells added or moved against the freeze DEF, fill apart, and
       fails above 400
     - ``cells.txt``, ``cells_list.txt``

The revision's sources come from ``make eco1-src`` (``eco2-src``), which
writes ``build/eco1/design.json``. The equivalence of the ECO netlist with
the revision's RTL is a target of the tool layer, ``make eco1-eqcheck``.

Freeze sums
-----------

``make eco-sums`` writes the sums once, at netlist freeze, from
``6_final.odb``, ``6_final.def``, ``6_final.v`` and ``6_final.gds`` of the
base. A rebuild from the committed files gave the same bytes, except the
GDS's creation dates, which the sums leave out. A missing sums file fails
the start check.

Patch
-----

Every net of both netlists gets a value under 3,072 input patterns, drawn
from the names of registers, ports and memory pins, so that a register,
port or memory pin has the same value in both. Uniform, sparse and dense
bits are mixed with bus values of random magnitude and small values, which
give compares against constants a fair chance. A register, clock gate or
memory pin whose value differs is a changed endpoint. Its new cone is
copied gate by gate until it reaches a freeze net of the same value. Such
a net must have the same registers and ports behind it, and where these are
16 or fewer, the same value under every assignment of them. Near-constant
nets never stand in for each other. Buffers of the revision are not copied.
Where the freeze cone and one more gate give the new value at less cost
(``--rectify``), the freeze cone is kept and corrected. Freeze cells that
feed nothing afterwards are removed.

Matches over more than 16 sources rest on simulation, and the equivalence
check proves them. It caught a false match of this kind before the source
rule was added.

.. list-table:: Edit list
   :header-rows: 1

   * - line
     - meaning
   * - ``remove NAME``
     - a freeze cell that feeds nothing after the change
   * - ``cell NAME CELL PIN=NET ...``
     - a new gate; ``NET|NET`` lists freeze nets of one value, of which the
       layout takes the nearest with room for a load
   * - ``flop NAME CELL PIN=NET ... CLK=@ROOT``
     - a new register under its RTL name; ``ROOT`` is the clock port or
       clock gate of its domain
   * - ``connect NAME PIN NET``
     - a changed endpoint moved to its new cone

A removed register, a changed output port and a new clock gate or memory
are reported as problems and stop the step.

Layout
------

The fillers are taken out and an incremental global route is opened. New
gates start at the mean place of what they connect to. A spare (a placed
cell named ``spare_*`` with its inputs tied low) of the same cell within
60 um takes a new gate's connections. A net that the edits take over
Liberty's fanout limit of 8 gets buffers, and new flops join a clock leaf
of their domain that has room, or the nearest net of the tree above it.
Each new flop is inserted into the scan chain of its clock just ahead of
the nearest flop. The chain order before and after is written to
``layout/chains_start.txt`` and ``layout/chains.txt``, and the insertion
points to ``layout/scan_insertions.txt``.

Detailed placement moves only new and resized cells: all others are locked
and set back to placed after it. Wires of every touched net are removed
before the global route is closed. Touched paths are timed at global route,
and those under 0.2 ns of setup or 0.03 ns of hold slack are repaired,
with every other endpoint out of timing for that repair. Global-route slack
read 0.18 ns above sign-off's on a patched read path, hence the setup
margin. Detailed routing, fill and the global connections follow.

.. list-table:: Settings (make variables)
   :header-rows: 1

   * - variable
     - default
   * - ``ECO_BASE``
     - the base's results folder
   * - ``ECO_SUMS``
     - ``flow/eco/freeze.sha256``
   * - ``ECO_HOME``, ``ECO_SRC_HOME``
     - ``build``
   * - ``ECO_PATCH_OPTIONS``
     - ``--rectify``
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - 0.2 ns, 0.03 ns
   * - ``ECO_SPARE_REACH``
     - 60 um
   * - ``ECO_LIMIT``
     - 400 cells added or moved

``make eco-start-case`` and ``make eco-count-case`` show that the start check
fails on a changed file, and the count on 401 moved cells.

Metal-only revision
-------------------

Revision 3 is carried onto revision 2's routed database by spare cells and
wires alone. ``make eco3`` runs the same steps into ``build/eco3``, with the
differences below.

.. list-table::
   :header-rows: 1

   * - step
     - differs in
   * - start
     - revision 2's hand-off files, checked against ``flow/eco/eco2.sha256``
       (``make eco3-sums``)
   * - patch
     - revision 2's synthesis is the reference (``--reference``): an
       endpoint of the same function there and in revision 3 is left as it
       is, since revision 2's layout was proved equal to its RTL. Patterns
       in which the start and the reference differ at an endpoint are states
       that the start never reaches, and count for nothing. Besides the
       endpoints, a net inside their cones may be corrected
       (``--rectify-inside``): some of its loads move to the net joined by
       one gate with a revision net, or with such a net joined to one or two
       start nets, or two nets are held at constants while one such
       condition is set. This search draws 49,152 patterns of its own,
       because the change shows only in rare states, and the equivalence
       check proves what it finds.
   * - spares
     - ``scripts/eco_spare_map.py`` puts every patch gate onto free spares
       (inputs on the tie net, output unused), as the same cell or as a
       build of the spare cell types, each build checked against the gate's
       truth table, the nearest spares first. New registers take the scan
       flops of the ``spare_regs`` groups. ``spare_map.txt`` lists each
       gate, its spares, their distance from the gate's estimated place and
       the reason.
   * - layout
     - ``flow/eco/apply_metal.tcl`` reconnects the spares' pins, puts each
       spare flop on the nearest clock leaf of its domain with room, on the
       nearest reset net of its domain and into a scan chain ahead of a flop
       of its leaf, takes an input whose net already has 8 loads from the
       nearest net with room that the net's buffers drive, then routes only
       the touched nets. No cell is placed,
       moved or resized, fillers stay, and no diode is added.
       ``nets_rerouted.txt`` lists each net's wire before and after, and
       touched paths are timed at global route and on the extracted wires.
   * - count
     - fails on any cell added, moved, removed or resized, and on any change
       of fill or taps

An unused input of a spare stays on the tie net, and the build accounts
for it (a ``mux2`` with ``A1`` low gives ``nor2b``). A patch gate with no
build, or no free spares for one, stops the step with its name and place.
