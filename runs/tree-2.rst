tree-2: the flow's extraction against sign-off's on the clock nets
==================================================================

The memory leads of the three built configurations grew by 30 to 100 ps
between the flow's own extraction and the signed-off one. This run compared
the two extractions of one layout, the low-power build of release 2.1
(``build/lp``, whose database and DEF match ``flow/lp/freeze.sha256``), with
the sign-off command's extraction of it from a whole sign-off run of the
same layout in the working build folder (``build/signoff/tsa_lp/parasitics``,
a run without ``--release`` whose inputs carry the DEF and GDS of the
freeze; release 2.1's signoff-11 ran in a clean clone that was not kept). Both extractions read the same
rules file. ``scripts/compare_clock_parasitics.py`` sums each net's
capacitance and resistance in both and fits them to the routed length per
layer and the vias of the final DEF.

Cause
-----

The sign-off command sets the cut layers' resistance to the technology
LEF's values (20 ohm for Via1 to Via4, 4 and 2.2 ohm for the top vias)
before it extracts. The flow's database carries 2 ohm for Via1 to Via4,
because the platform's RC settings give ``set_layer_rc -via ... -resistance
2.0E-3`` (kilohm), which also writes the database's cut layers, and the
flow's extraction takes each via's resistance from there. Sign-off also
scales every capacitance by 1.12 at the slow corner (``*C_UNIT 1.12 PF``,
0.88 at the fast one), where the flow reads its one nominal file at both
corners. Wire resistance per um agrees within 1.5%.

.. code-block:: text

   clock nets: all
   group            nets  length um   C flow fF    C signed C ratio median  R flow ohm    R signed R ratio median
   all              2755     497390     62836.1     67375.1   0.933  0.956      324233     1284760   0.252  0.205

   clock nets: per-layer fit
   layer       share fF/um flow   signed  ratio ohm/um flow   signed  ratio
   Metal2      11.6%     0.1179   0.1273  0.926      0.4378   0.4313  1.015
   Metal3      11.5%     0.1441   0.1660  0.868      0.4387   0.4398  0.997
   Metal4      39.0%     0.1200   0.1362  0.881      0.4395   0.4364  1.007
   Metal5      38.0%     0.1166   0.1289  0.905      0.4395   0.4413  0.996
   Via1        17995 vias                              1.97    20.13  0.098  ohm per via
   Via4         8234 vias                              1.99    19.97  0.100  ohm per via

.. list-table:: Flow over signed-off extraction, totals at the slow corner
   :header-rows: 1

   * - nets
     - capacitance
     - resistance
   * - clock, 2,755 nets
     - 0.933 (1.045 against the typical file)
     - 0.252
   * - clock, mostly Metal2 or Metal3
     - 0.979 and 0.951
     - 0.192 and 0.195
   * - clock, mostly Metal4 or Metal5
     - 0.917 and 0.930
     - 0.282 and 0.277
   * - clock, under 50 um and over 1,000 um
     - 0.988 and 0.898
     - 0.172 and 0.512
   * - signal, 53,167 nets
     - 0.898 (1.006 against the typical file)
     - 0.291

Vias carry 83% of a clock net's signed-off resistance, so short nets lose
most of it in the flow's file. The flow's extraction finds 38.7% of the
clock nets' capacitance as coupling where sign-off keeps 3.5% (it grounds
couplings under 0.1 fF). Timing without crosstalk counts both alike, so
that difference does not move the tree.

Effect on the tree
------------------

Each lead was measured as ``make check-trees`` measures it: slow corner,
``tree_func.sdc`` with an ideal clock edge, arrivals midway between early
and late, one corner in a session. Between the columns only the
parasitics change. The flow's file was read with its capacitance scaled by
1.12, and the layout was extracted once more by the flow's rules after the
cut layers were set to the LEF's values.

.. list-table:: Memory leads at the slow corner (ns)
   :header-rows: 1

   * - memory
     - flow's file
     - capacitance x1.12
     - vias at 20 ohm
     - both
     - signed-off
   * - checker bank 0 high
     - 0.957
     - 0.981
     - 0.976
     - 1.000
     - 0.994
   * - checker bank 0 low
     - 0.986
     - 1.011
     - 1.011
     - 1.038
     - 1.031
   * - checker bank 1 high
     - 1.013
     - 1.030
     - 1.029
     - 1.048
     - 1.041
   * - checker bank 1 low
     - 1.005
     - 1.030
     - 1.028
     - 1.053
     - 1.048
   * - lookup way 0
     - 0.932
     - 0.971
     - 0.978
     - 1.020
     - 1.012
   * - lookup way 1
     - 0.968
     - 1.005
     - 1.024
     - 1.064
     - 1.057
   * - PCR histogram
     - 1.019
     - 1.050
     - 1.063
     - 1.097
     - 1.090
   * - PCR state
     - 0.982
     - 1.019
     - 1.026
     - 1.066
     - 1.056
   * - section memory 0
     - 0.936
     - 0.957
     - 0.961
     - 0.983
     - 0.977
   * - section memory 1
     - 0.925
     - 0.945
     - 0.948
     - 0.968
     - 0.960
   * - section memory 2
     - 0.921
     - 0.940
     - 0.953
     - 0.974
     - 0.966
   * - section memory 3
     - 0.800
     - 0.818
     - 0.822
     - 0.840
     - 0.833
   * - ``clk`` latest register, skew
     - 1.753, 0.235
     - 1.813, 0.242
     - 1.824, 0.210
     - 1.887, 0.216
     - 1.882, 0.224

Sign-off's leads exceed the flow's by 28 to 89 ps. The capacitance scale
accounts for 17 to 39 ps of that and the via resistance for 16 to 56 ps.
With both, the flow's leads sit 5 to 10 ps above sign-off's, which is the
4.5% more clock-net capacitance that the flow's rules find. The leads grow
because the registers' side slows more than the branch: from the branch's
tap to the register mean sign-off adds 63 to 110 ps, and from the tap to
the memory's clock pin 19 to 66 ps. A register is reached through every level
of the tree, whose nets end in via stacks at every pin, while a branch is
a few large buffers driving long Metal4 and Metal5 wires with few vias.
The lookup and PCR branches grow least, so their leads grow most (71 to
89 ps).

Section memory 3 is short on every extraction (0.800 to 0.840 ns). The
branch builder's placement estimate gave it 0.804 ns at its earliest
branch point, so that miss is the branch's reach and not the extraction.

Fix for the next layout
-----------------------

The project's own RC settings replace the platform's in every stage
(``LAYER_PARASITICS_FILE``), in ``flow/parasitics.tcl``. The file reads the
platform's fitted wire values from the platform's own file and gives them
again for each corner with the capacitance scaled as sign-off scales it
(slow 1.12, typical 1.0, fast 0.88), and sets the cut resistances of the
technology LEF. The settings were first tried in this run as a scratch
file with the same values typed in.

With it the database's cut layers hold the LEF's values from the first
stage on, so the final extraction matches sign-off's resistance (clock
nets 0.998, signal nets 0.996 in the re-extraction). The stock flow's
detailed placement sources the platform's file directly, but every later
stage loads the project's again. Of the project's scripts that source the
platform's file, ``flow/clock_report.tcl`` and ``flow/place_check.tcl``
read the build's own file where the build names one; the ECO scripts and
``scripts/gate_enable_slack.tcl`` serve the released builds, which keep the
platform's settings. The tree
report must also read its extraction per corner with the capacitance
scaled (a copy with ``*C_UNIT 1.12 PF`` at the slow corner, 0.88 at the
fast one), because the extraction itself is not scaled.

The branch builder picks each trim cell on the placement estimate at the
slow corner. On this layout the settings above raise that estimate's leads
by 35 to 81 ps (mean 52) for the same tree. Sign-off's leads exceeded the
builder's own figures by 1 to 64 ps (mean 41, from the clock tree stage's
log), so a tree built with them should land within about -48 to +23 ps of
the 1.0 ns aim at sign-off, against +1 to +64 ps now. Where the settings
cannot change, a lead aim of 0.96 ns in ``flow/memory_clock.tcl`` takes
off the mean growth.

Measured wire values (0.44 ohm/um on Metal2 to Metal5, 0.127 to 0.166
fF/um on the clock nets) in place of the platform's fitted ones gave a
placement estimate no closer to sign-off on this layout (leads -61 to +8
ps from it, against -36 to +58 ps with the platform's), so they are not
proposed.

What was run
------------

- ``scripts/compare_clock_parasitics.py`` on the flow's file against the
  signed-off slow and typical files and against the re-extraction, with
  ``6_final.def``. A copy of the flow's file cut at 60 MB made it exit with
  status 2 (``cannot read '1 *'``).
- One extraction of ``6_final.odb`` by the flow's rules with the LEF's cut
  resistances, into a scratch folder.
- Twelve timing sessions of ``6_final.odb`` at the slow corner, 4 threads:
  six sets of parasitics and six placement estimates (the platform's
  settings, the proposed ones, and trials with the measured wire values).

No layout was built with the proposed settings, so the effect on a new
tree is a prediction from the estimates above. The fast corner, the base
and the 143 MHz grade were not measured, and sign-off was not run again.
