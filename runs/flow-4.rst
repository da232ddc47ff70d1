flow-4: high-effort synthesis and a lighter clock
=================================================

Sign-off of flow-3 (run signoff-3) failed on static drop: 2.72% on VSS at
the virus power, against 2.4%, at the root buffer of a die queue's gated tree
in the channel between two banks at the south-east corner::

    FAIL  ir  1 of 2 items passed
          fail drop/VSS: 2.718 % (at most 2.4), 19 mV at clkbuf_0__019256_ (411.966, 10.53)

The trunk's first version had moved every clock gate to the middle of its
registers, which for a die queue lies in those channels, and given every gated
tree a BUFx24 root. Clock power was 35.4 mW of 203.4 mW. This pass keeps a gate
that is not split where placement put it, gives the gated trees a BUFx12f
root, copies gates only for groups of 48 to 192 registers (127 gates, not
209), and takes the synthesis setting of ``synthesis-effort``. Three layouts
were judged by sign-off's power and drop checks alone before the whole run.

.. table:: Trial layouts, routed setup in func at SS (flow's extraction) and sign-off's drop

   =============================  ========  =========  =========  ========  =========  ========
   Layout                         Gates     Delay      ECO WNS    ECO TNS   Drop       Skew SS
                                            buffers    (ps)       (ns)                 (ps)
   =============================  ========  =========  =========  ========  =========  ========
   flow-3 (signoff-3)             209       1,178      -130.8     -92.8     2.72%      31.2
   New synthesis, gates in place  197       671        -117.5     -56.5     2.50%      32.1
   Same, BUFx12f roots            197       787        -110.0     -58.9     2.39%      42.5
   Same, 48 to 192 a gate         127       544        -121.5     -46.4     2.33%      31.4
   =============================  ========  =========  =========  ========  =========  ========

The last row was taken. The whole sign-off ran on it as signoff-4 and
recorded its figures in ``runs/signoff.csv``::

    OPEN  slack   setup/func/SS: -0.1225 ns, u_rebase.product[354] to u_rebase.plane_set[0].stored[621];
                  975 of 36935 endpoints miss, by 41.48 ns in all

Setup still misses by 122.5 ps. The worst paths are the rebase unit's limit
stage into the plane sets, whose registers lie all over the block because the
lanes read them, and into its own held limits (-107 ps), then the descriptor
input's data registers (-81 ps). The die ready paths, which missed by up to
150 ps after the tree in flow-2, now miss by at most 23 ps. The trunk's
groups diverge right after its root, so the 5% derates act on about 400 ps of
insertion on each side of a path between regions, which costs about 40 ps
against a tree with more shared path.

Not closed here: setup in ``func`` at SS, and the router's own markers at the
abutting banks (sign-off's routing and DRC pass).
