port-regions: placement regions for the die ports
==================================================

The die ready paths (340 ps of input delay) missed by up to 150 ps after the
clock tree. Their gates were placed far from the ports: the port control state
(``head_pointer``, ``port_valid``, ``sent``, ``slot_full``) is drawn toward the
retire unit's release pointers, and the retire unit's registers lie at the west
end (x 16 to 72 um), not in the middle of the south edge that the floorplan
keeps for it. Global placement alone already put die 3's ``port_load`` gate at
x 225 um, 120 um from its port.

A region over each die's banks and a 5 um band above them, holding the port
registers, the gates between the ready pin and them, and the ready input
buffers, brought every ready path within the period at placement in three
seeds (worst -12.2 ps, against -114.2 to -18.0 ps without). Net weights alone
were seed-fragile. These runs used 4 layout threads in a separate work tree,
with the flow of flow-2.

.. table:: Routed with the regions (seed 1) against without

   =============================  ===========  ===========
   Figure                         Without      Regions
   =============================  ===========  ===========
   Global-route overflow edges    656          8,825
   Router markers left            8            1,631
   Setup after routed repair      -161.1 ps    -319.3 ps
   =============================  ===========  ===========

The regions raised the global placement's wirelength by 8 to 10% in every seed
and crowded the descriptor buffer's pin channels, so they were not taken.
Not tried: a region that holds the retire unit in the middle of the south
edge, which would remove the pull at its source.
