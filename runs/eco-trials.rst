eco-trials: the timing ECO on the routed layout
===============================================

After the clock regions, routed setup in ``func`` at SS missed by 26.7 to
28.4 ps on the flow's extraction (flow-7 and the layout of flow-8 before its
ECO), and the ECO stage gained almost nothing (flow-7: -26.8 ps routed,
-28.4 ps after it). Its log showed why::

    Routed: setup slack -6887.156, total -91633479.955 ...
    The ends that miss most now count as met where they stand ... (set_opt_config -close_reachable)

The ECO freed ``scan_en`` for hold repair, so the functional constraints gave
every scan enable pin the register clock's input delay of 4.5 ns, and those
pins missed by over 5 ns. The repair then took the worst ends as out of reach
and held them where they stood, the real ones among them, because placement
stores the close-reachable setting in the design. The ECO now keeps
``scan_en`` held by case analysis (the shift paths' hold is repaired on global
routes with it free, and sign-off times shift in its own mode), works on every
end, and may take any gain.

.. table:: ECO on the same routed database (ps, flow's extraction, func at SS)

   ====================================================  ============  ===========
   ECO                                                   WNS           TNS
   ====================================================  ============  ===========
   As before (flow-7's database)                         -28.4         -341.4
   scan_en held, any gain (flow-7's database)            -23.9         -244.2
   Same, every end worked on (flow-7's database)         -24.4         -299.8
   All three (flow-8)                                    -5.9          -12.9
   Same, 10 rounds in place of 3 (flow-8)                -5.9          -12.9
   Same, aiming at +10 ps (flow-8)                       -8.6          -31.7
   ====================================================  ============  ===========

Two trials that moved registers were dropped. Moving the 42 registers whose
inputs missed part of the way toward their input, after the routing, made the
miss -102.5 ps before repair and -35.6 ps after it, since the moves lengthened
their outputs' wires (the held limits feed the plane sets of both lanes). A
delay buffer ahead of the clock pins of late registers with time to spare at
their outputs, on the routed layout before the repair, brought the routed miss
from -26.7 to -19.6 ps but left -7.1 ps after the repair, against -5.9 ps
without it. Neither is in the flow.

Sign-off of flow-8 (run signoff-6) then read -12.6 ps on 17 endpoints,
85 ps in all, from ``u_rebase.product`` to ``u_rebase.limited_second``: the
limit stage, whose held limits spread after the plane sets. Its worst path
has 57 ps between the launch clock (425 ps, late) and the capture clock
(369 ps, early) and ends in the fit select's fanout to 30 multiplexers and a
long wire.

An RTL change that held the value before the saturation and saturated on the
way into the sets (commit aa00002, 16 more registers, bench, coverage and
mutants passing) was built once: its placement differed, its global route
ended with 812 overflowing edges and its ECO at -59.5 ps. It was withdrawn
(commit 158fed9), and its effect on the limit stage is unmeasured on a
comparable placement.
