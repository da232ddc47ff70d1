congestion: global-route overflow at the descriptor buffer
==========================================================

Flows 2, 3 and 4 started detailed routing with 656, 866 and 1,161 gcell edges
over the global router's adjusted capacity. Build ``base`` (commit 257607e,
the flow-4 layout rebuilt) gave 1,085 edges after the first global route and
795 after the repair on global routes. Every one of them had free tracks, so
detailed routing coped, but the router was routing to no margin. The picture
``doc/images/congestion-before.png`` (from ``scripts/congestion_picture.py``,
``make picture-congestion``) shows where::

    Layer  Congestion edges (base)
    M2     96
    M4     139
    M6     872

Nearly all of it lay over the two descriptor buffer macros, in the first 10 um
inside their pin edges, from the north edge down to their lower corners. The
macros block M1 to M4, so wires from one side of the buffer to the other can
cross it only on M6, and the wires that join the upper corners of the block to
the logic under the buffer turn over it. Tracing the wires of the routed
layout over the east pin edge found 584 nets with M6 there: 217 join the two
upper sides of the buffer, 130 the space under the buffer to the upper east
side. Most were the skid's data into the buffer's write data, its cut-through
registers and the rebase unit's draw header, and the buffer's read data into
the lanes.

The fixes, in the order they were tried, each judged at global route:

* Upper layers keep a smaller reserve. M2 to M4 hold the cells' and macros'
  pin access, while M5 to M7 carry only through wires and their vias, so the
  adjustment is 0.25 on M2 to M4 and 0.15 on M5 to M7 (was 0.25 on all). On
  the same placement (build ``base``) this alone took the first route from
  1,085 to 206 edges.
* No descriptor pin stands over the buffer. The skid registers of those pins
  had to sit beside or under the macros, up to 76 um from their pins.
* A soft placement blockage 4 um wide along each pin edge and under each lower
  corner keeps the placer's cells back, and leaves the tracks to the macros'
  wires. A partial blockage (40% density) was tried first and refused by the
  legality check, because the rows' fixed tap and end cells lie under it.
* A channel of 2.4 um between the buffer and the north edge gives the wires
  across the buffer M2, M4 and M6 tracks above it.
* A fence for the rebase unit under the buffer was tried and dropped. It drew
  the draw header's 760 wires from both sides under the buffer, and raised
  the overflow (1,286 edges) and the global-route miss (-231 ps).

.. table:: Gcell edges over the adjusted capacity, first global route and after the repair on it

   =======================================  ===========  ===========  ==============
   Layout                                   First route  Repaired     Repaired WNS
   =======================================  ===========  ===========  ==============
   base (flow-4 rebuilt)                    1,085        795          -147.9 ps
   flow-5: new RTL, retire fence, reserve   167          123          -3.0 ps
   Pins beside the buffer, 4 um channels    78           68           -12.6 ps
   Same, 2.4 um channel above               41           34           -33.4 ps
   Same, 4.8 um channel above               58           109          -5.7 ps
   Same, 2.4 um above, 8 um channels        90           60           -3.1 ps
   flow-7: region taps for the clock        45           120          -41.8 ps
   flow-8: M5 straps every 2.7 um           78           76           -50.9 ps
   =======================================  ===========  ===========  ==============

Each row is one placement. The spread between rows is as large as the effect of
the last three changes, so the 2.4 um channel and the 4 um bands were kept as
the measured best, not as an optimum. What is left overflows by one track on
each edge, mostly on M6 at the buffer's edges and under it, and on M2 and M4
where gcells are cut by a macro's edge. Global routing with 150 rounds in place
of 50, or without timing, gave the same or more, and a reserve of 0.10 on
M5 to M7 still left 13 edges. Two placement changes were tried and dropped: a
stronger timing weight on the placer's critical nets (10 for 5) gave 125 edges
and a worse repaired slack (-40.0 ps against -41.8 ps in flow-7), and a step
that pulled 1,110 late registers part of the way toward their inputs after
global placement gave 8,104 edges.

The reserve itself was found too large later (record ``held-limits``). Global
routing rounds it down to whole tracks on each gcell edge, so 0.15 kept two of
the 9 to 12 tracks of M5 to M7, and 0.05 keeps one. On flow-8's clock tree
database that alone took the first route from 78 edges to 2, and the next
layout (flow-9) ended its repaired global route with 11.

Zero overflow is not reached. The flow check now reports it (``route_overflow``,
70 gcells listed in the congestion report of flow-8, 11 in flow-10), and it stands open in
``signoff/pending``. Detailed routing of every closure run ended with no
router markers. ``doc/images/congestion.png`` is the picture of flow-10.

Attempts after flow-10, and the cause
-------------------------------------

The gcells that stay over lie in the gcell column cut by each pin edge of the
buffer (x 182.4 to 183.0 um and 248.5 to 249.1 um), along the edge and just
below its lower west corner. In that column the macro blocks M1 to M4, so
global routing gives its east-west edges only M6: 7 or 8 tracks to a gcell row
of 0.57 um. M5 and M7 run north-south, and the requirements keep signals off
M8 and M9, so M6 is the only layer on which a wire can cross the buffer
east-west. Counted from the routed DEF of flow-10, 530 wires cross the west
pin edge on M6 over the buffer's 46.8 um (11.3 a micron, against about 14 a
micron that the router allows there), and none on M2 or M4. Of the 484 wires
that cross the buffer's centre line, 176 join a buffer macro's pins to logic
on its far side (the low macro's read data to the lanes and the rebase unit
east of it, and part of its write data), and most of the rest join the lanes,
the rebase unit and their repair buffers east and west of the buffer. The
rows where the macros' own pins leave and turn come out one track over.

The trials below were each judged at global route. The first six route
flow-10's clock tree database again, with the change made in the routing
script alone (so the placement is the same). The last is a whole flow with
its own placement.

.. table:: Gcell edges over the adjusted capacity, attempts after flow-10

   ===========================================================  ===========  ===========  ==============
   Trial                                                        First route  Repaired     Setup at SS
   ===========================================================  ===========  ===========  ==============
   flow-10 as built (M2-M4 0.25, M5-M7 0.05)                    13           11           -27.8 ps
   No reserve on M5 to M7                                       11                        -23.8 ps
   A fifth of M2 to M4 in reserve                               9                         -37.7 ps
   A fifth of M4 only                                           10                        -28.1 ps
   Buffer edges on gcell boundaries (0.76 um between macros)    25                        -24.7 ps
   Every other M6 pair cut over the buffer alone                14                        -23.6 ps
   Every other M6 strap removed over the whole block            0                         -23.7 ps
   m6-trial: M6 straps every 5.4 um (PDN_M6_PITCH 10.8)         9            7            -32.8 ps
   ===========================================================  ===========  ===========  ==============

Setup is at SS on the first global route, before its repair. With the buffer's
edges moved onto gcell boundaries, the gcells just outside the macro lost M2
and M4 instead, so the router blocks the whole gcell next to a macro's edge
whether or not the edge cuts it. Cutting M6 straps over the buffer alone gave
the rows that had a strap more tracks but not the rows in between, and in the
form tried it left part of the VDD grid open, so it was a capacity trial only.
The trial that removed every other M6 strap over the whole block took away all
of one rail's M6 straps, which no grid can do; it shows that about 7% more M6
capacity would clear the overflow on that placement. Run m6-trial made that a
grid that can be built (each rail's M6 strap every 10.8 um in place of 5.4,
10.8% more M6 capacity at global route): on its own placement the overflow fell
only to 9 and 7, global-route setup was 5 ps worse with five times the total
negative slack (-2,603 against -510 ps), and each rail's path along M5 to its
M6 strap doubled, whose drop was not computed. It was stopped after detailed
routing (no markers, repaired setup -8.6 ps against -8.1 ps in flow-10) and not
kept.

The overflow therefore stands at 11 gcells, one track each, all with free
tracks, in the kept layout flow-10. Three different attempts missed zero:
layer reserves matched to what each layer carries (1,085 to 206 on one
placement), the floorplan around the buffer (pins beside it, edge bands, the
channel above; 34 at best) and reserves in whole tracks (76 to 11); the grid
change of m6-trial came after them (7). The cause is the east-west capacity
over the buffer, which M6 alone carries. Going further would take fewer wires across
the buffer (either lane takes a whole beat, whose halves lie in the two macros)
or a layer that the requirements give to power. Detailed routing of every closure run ended
without markers.

The 1.5 GHz grade
-----------------

The grade's layout (grade-signoff-2) began detailed routing with 34 gcells
over the adjusted capacity (the flow's route log counts 37 gcell edges), one
track each, all with free tracks and all horizontal; the 1.2 base began with
12. Its first global route, before the repair on it, had 19 (the base's 14).
The picture made by ``scripts/congestion_picture.py`` from the grade's
repaired congestion report puts 27 of the 34 on the east pin edge of the
buffer (x 248.5 to 255.9 um) and 7 on the west edge (x 182.4 to 183.0 um).

Wires that cross the buffer on M6, counted from the routed DEFs (nets with
an M6 segment across the line, y 57.4 to 105 um; build of run signoff-14 for the
base, whose layout equals its frozen digest, and of grade-signoff-2 for the
grade):

.. table:: Nets crossing the buffer on M6 (of them, nets on a buffer macro's pins)

   ==========================  ============  ============  ============
   Layout                      x 182.8 um    x 215.8 um    x 248.8 um
   ==========================  ============  ============  ============
   1.2 base                    531 (188)     491 (159)     533 (155)
   1.5 GHz grade               547 (153)     518 (124)     557 (148)
   ==========================  ============  ============  ============

The grade takes 16 to 27 more nets across the buffer with a netlist no
larger than the base's (117,553 cells against 117,692): its netlist is
synthesized for 666.67 ps and placed otherwise (the held limits drawn to
their launching registers and the rest placed around them; record
``grade-1``). Its rows at the east pin edge, where the high macro's pins
leave, come out one track over where the base's stayed at the capacity. The
cause is the same as the base's: M6 alone carries wires east-west over the
buffer.

Two changes to the route stage's global routing were tried on the grade's
clock tree database (the build of grade-signoff-2), judged at the repaired
global route with the grade's settings, 3 threads each (runs grade-ovf-1 and
grade-ovf-2). The routing script was changed in a scratch copy only:

.. table:: The grade's global route after its repair, two changes in routing alone

   ====================================================  ===========  ==============  ==============
   Trial                                                 Repaired     Setup at SS     Hold at FF
   ====================================================  ===========  ==============  ==============
   As built: incremental route after the repair          34           -23.3 ps        +5.5 ps
   grade-ovf-1: incremental routing opened before it     34           -23.3 ps        +5.5 ps
   grade-ovf-2: a whole global route after it            30           -112.4 ps       +5.1 ps
   ====================================================  ===========  ==============  ==============

Opening the incremental route before the repair changed nothing (the router
still reports 0 nets routed incrementally and then reroutes those around the
congestion, as in the flow). A whole new global route after the repair
took 4 gcells off (26 east, 4 west) but lengthened the repaired critical
wires, and setup at SS fell by 89 ps, far beyond what the routed ECO mends;
it was not kept. No attempt on the grade's placement or floorplan was made;
those tried on the base (channels, bands, pin places, M6 straps) are the
ones that would apply. The grade's overflow stays open in ``signoff/pending``.
