macro-spacing: no macro abuts another
=====================================

The queue banks of dies 0 and 1 (and of dies 2 and 3) stood back to back
1 nm apart, the two banks in the middle of each die's group abutted, and so
did the two descriptor buffer macros. The banks' abstracts carry an
obstruction over the whole macro on M1 to M4 and give no abutment rule. The
router's own checker on the final layout of build ``base`` (commit 257607e)
found 448 markers::

    Metal Spacing  M1..M4  g_die[0]...g_bank[3].u_bank.u_macro
                           g_die[1]...g_bank[0].u_bank.u_macro  (88.674, 1.392)
    440 M4 markers between the supply pins of abutting banks inside a group

Every macro now stands at least 0.288 um from its neighbours, four times the
widest spacing rule of M1 to M4 (0.072 um, between wide and narrow M4). The
pin channels give up that width (10.222 um to 9.934 um). The project's
floorplan check gained a verdict, ``macro_spacing``, which measures every pair
of macros against the setting. It fails on a settings file that asks for
12 um (``test-check-macros``: 15 pairs closer, failed as expected).

.. table:: Router markers on the final layout

   ============================  =========  =========
   Figure                        base       flow-5
   ============================  =========  =========
   Router markers (check)        448        0
   Markers after detailed route  8          0
   ============================  =========  =========
