lp-1: power of the low-power build, lever by lever
==================================================

The low-power build was judged lever by lever on routed layouts, each with
the sign-off command's power check alone (``signoff run
signoff/tsa_lp.toml -D lp=FOLDER --only power``, 4 threads), on the bench's
workload run in the functional mode at the typical corner. Each layout took
5 to 8 minutes and each power check 6 to 7. The tables of
``scripts/power_breakdown.py`` were read after each run.

.. list-table:: Layouts and their power
   :header-rows: 1

   * - run
     - RTL
     - flow settings
     - routed
     - power
   * - lp0
     - revision 3
     - the base's, channel mouths 70 um
     - yes
     - 29.32 mW
   * - lp1
     - first gate patch (lookup, PCR, checker, ingress, event queue)
     - as lp0, with the grade's and then the build's routing layers
     - no: 4 global route overflows at checker bank 1's channel, twice
     - not measured
   * - lp2
     - first gate patch
     - port buffers beside their pins, 4x leaf buffers, routing layers of
       the build
     - yes
     - 28.17 mW
   * - lp3
     - revision 3
     - as lp2
     - yes
     - 31.10 mW
   * - lp5
     - both gate patches
     - as lp2
     - yes
     - 25.71 mW
   * - lp4
     - both gate patches and the held section stages
     - as lp2
     - yes
     - 19.31 mW
   * - lp6
     - as lp4
     - the base's tree buffers
     - yes
     - 17.91 mW
   * - lp7
     - as lp4
     - as lp6, leaf slew aim 125 ps (``-load_ratio 0.9``)
     - yes
     - 16.64 mW

The first layout of revision 3's netlist (lp0) left four global route
overflows at checker bank 0's channel mouth with the base's 40 um mouths;
the grade's 70 um mouths routed it. The gated netlists then overflowed by
one track at the checker channels (lp1 at bank 1, the first lp2 at bank 0)
until the global router got the grade's share of Metal2 (0.20) and more of
Metal3 (0.25).

The 4x leaf buffers were planned to save about 1.5 mW of the trunk's
3.88 mW of leaves. At the same slew aim of 84 ps each 4x leaf could reach
fewer pins, so the trees took 2,910 leaf buffers (512 of them ahead of the
gates) where lp0's took 1,972 (220), and the trunk ahead of the gates drew
7.81 mW in lp3 against 5.78 mW in lp0. The lever was dropped: lp6, with the base's
buffers, drew 1.40 mW less than lp4. Raising the leaves' slew aim to
125 ps at the slow corner (the clocks check allows 150 ps at typical) let
the base's 8x leaves reach their eight pins over wider areas, and lp7 drew
1.27 mW less than lp6: 143 leaves ahead of the gates, and the trunk ahead
of them fell to 3.43 mW.

.. list-table:: Where lp7's power goes, against the base (mW)
   :header-rows: 1

   * - part
     - base (release-3)
     - lp7
   * - registers
     - 13.17
     - 6.68
   * - tree ahead of the gates
     - 5.75
     - 3.70
   * - tree behind the gates
     - 2.02
     - 1.06
   * - section reassembler, all parts
     - 10.79
     - 2.76
   * - pass-through, all parts
     - 4.73
     - 4.71
   * - total
     - 28.63
     - 16.64

The held section stages gave the most (6.40 mW): the section path's
per-beat registers, its alignment logic and their branches had run on every
payload beat, and now run on beats of eligible packets only. The pass-through
bus is unchanged, and is now the largest single consumer.

Not run here: timing, IR drop and every other check; the whole sign-off run
of the chosen settings is recorded separately.
