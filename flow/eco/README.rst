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
