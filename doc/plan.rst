Mullein-MCS specification
=========================

Mullein-MCS is the meshlet-culling command splitter of a four-die graphics
processor. It takes task groups of up to 32 meshlets from the front end, culls
each meshlet against the draw's six frustum planes and its normal cone, and
writes every survivor, in API order, into the queue of each die whose screen
region the meshlet overlaps. It is one flat block (level ``mcs``, top module
``mcs_top``) in ASAP7 at 1.45 GHz, with 18 SRAM macros.

The ports, beat formats, queue entry and register map are given in the
interface specification. This document gives the function to the bit, the
units and their timing, the clocks and resets, and the floorplan.

Data flow
---------

A draw header (two beats) sets the frustum planes, the two split planes, the
camera position and the draw ID. A group header (one beat) gives the group's
origin, a power-of-two quantization scale and its meshlet count (1 to 32). Up
to eight descriptor beats follow, four descriptors each. The last beat can be
partly filled, and descriptors past the count are ignored.

.. table:: Units

   ==================  =================  ==================================================
   Unit                Module             Job
   ==================  =================  ==================================================
   Input stage         ``desc_input``     Two-beat skid, beat decoding, group tracking,
                                          malformed-stream handling, error events
   Descriptor buffer   ``desc_buffer``    64-beat FIFO in two 64x256 macros with a
                                          cut-through path
   Rebase unit         ``rebase``         Rebases the planes and camera for each group into
                                          one of eight plane sets
   Lane feeder         ``lane_feeder``    Reserves queue space and a retire entry, then
                                          issues beats to the lanes in two phases
   Culling lanes       ``cull_lane``      ``LANES`` copies. Each tests one meshlet every
                                          two cycles
   Compactor           ``compactor``      Per-die prefix sums, writes to the die queues,
                                          group completion
   Die queues          ``die_queue``      Four copies, each four 256x64 banks, pointers
                                          and the die port's output stage
   Retire unit         ``retire``         Releases whole groups in API order against each
                                          die's credits
   Registers           ``csr``,           Control, credits, watermarks, errors and counters,
                       ``reg_bridge``     reached through a handshake across the clocks
   Wrappers            ``sram_64x256``,   The only modules that instantiate kit cells or
                       ``sram_256x64``,   macros
                       ``clock_gate``,
                       ``sync_2ff``,
                       ``reset_sync``
   ==================  =================  ==================================================

Throughput is half a meshlet per lane per cycle. The lane count ``LANES`` is 2,
chosen by trial synthesis (see Size), so the block culls one meshlet per cycle,
or one full group every 32 cycles. The RTL also builds with four lanes, at two
meshlets per cycle.

Culling arithmetic
------------------

All values are two's complement integers unless marked unsigned. Positions
(group origin ``O``, camera ``P``) are 32-bit fixed point with 16 fraction
bits. A plane has a 16-bit normal ``N`` with 14 fraction bits and a 32-bit
distance ``D`` in position units. A descriptor has a centre ``c`` (three signed
12-bit values), an unsigned 12-bit radius ``r``, a cone axis ``A`` (three
signed 8-bit values, scaled by 127) and a signed 8-bit cutoff ``K`` (scaled by
127). The group scale ``e`` (0 to 15) places the meshlet at
``C = O + c * 2^e`` with radius ``R = r * 2^e`` in position units.

Exact definitions
~~~~~~~~~~~~~~~~~

These define what a meshlet is, in exact arithmetic on the values given. The
hardware must never cull a meshlet that they keep, and must send a survivor to
every die that they name.

* The signed plane value of a point is ``s(X) = N . X + D * 2^14``.
* Frustum plane ``p`` (0 to 5) rejects the meshlet when
  ``s(C) + R * 2^14 < 0``.
* Split plane ``q`` (0 or 1, planes 6 and 7) is touched on its positive side
  when ``s(C) + R * 2^14 >= 0``, and on its negative side when
  ``s(C) - R * 2^14 <= 0``. Every sphere touches at least one side.
* The meshlet is back-facing when
  ``A . (C - P) >= K * |C - P| + 127 * R``, with ``|.|`` the Euclidean norm.
* The meshlet survives when no frustum plane rejects it and it is not
  back-facing, each test counting only while its enable bit is set.
* Its die mask has bit ``a + 2b`` set when it touches side ``a`` of split
  plane 0 and side ``b`` of split plane 1 (side 1 is the positive side). The
  mask is then ANDed with the die enables. A survivor with an empty mask goes
  nowhere and counts as culled.

Rebase
~~~~~~

For each group and each plane ``p`` the rebase unit computes, exactly,

* ``G = N . O + D * 2^14`` (at most 50 bits),
* ``F = floor(G / 2^e)`` (an arithmetic shift right by ``e``),
* ``X = 1`` when ``G`` is not a multiple of ``2^e``, else 0 (kept for the two
  split planes),
* ``S = F`` limited to ``[-2^29, 2^29 - 1]`` (30 bits).

For the camera it computes ``Q = floor((P - O) / 2^e)`` per component, from
the 33-bit difference. When every component of ``Q`` lies in
``[-2^23, 2^23 - 1]``, ``cone_in_range`` is set and ``Q`` is kept in 24 bits.
Otherwise the cone test is skipped for the whole group.

Lane tests
~~~~~~~~~~

For each plane the lane computes ``T = N . c`` (at most 29 bits) and
``Rn = r * 2^14``. Then:

* frustum plane ``p`` rejects when ``T + Rn + S < 0``;
* split plane ``q`` is touched on its positive side when ``T + Rn + S >= 0``,
  and on its negative side when ``T - Rn + S + X <= 0``.

These are exact. ``s(C) + R * 2^14 = G + 2^e * (T + Rn)``, which is negative
exactly when ``T + Rn < -G / 2^e``, that is when ``T + Rn + floor(G / 2^e) < 0``
for integer ``T + Rn``. The negative side follows in the same way with the
ceiling, ``F + X``. Because ``|T| + Rn < 2^29``, the limit on ``S`` never
changes a result.

The cone test works in group units, where ``(C - P) / 2^e = w`` and each
component of ``w`` lies in ``(wi - 1, wi]`` for the integer ``wi = c - Q``
(25 bits). The lane computes, per component,

* ``u = wi`` when ``wi >= 1``, else ``1 - wi`` (an upper bound of ``|w|``),
* ``l = wi - 1`` when ``wi >= 1``, else ``-wi`` (a lower bound of ``|w|``),

and from them

* ``Dlow = sum(A * wi - max(A, 0))``, a lower bound of ``A . w``,
* ``B2 = 2 * max(u) + mid(u) + min(u)`` when ``K >= 0``, else
  ``B2 = 2 * max(l)``.

The meshlet is back-facing when ``cone_in_range`` is set and
``2 * Dlow >= K * B2 + 254 * r``. Since ``sqrt(x^2 + y^2 + z^2)`` never exceeds
``max + (mid + min) / 2`` nor falls below ``max``, ``B2 / 2`` bounds ``|w|`` on
the side that makes the test harder to pass, so the hardware culls only
meshlets that the exact test culls. It can keep a back-facing meshlet, by at
most about 15% of ``|w|`` in the cutoff term.

The entry's ``cone_skipped`` flag is set when the cone enable is set and
``cone_in_range`` is clear.

Units and timing
----------------

Cycle numbers below count rising edges of ``clk_core`` from the edge at which
a group header transfers on the descriptor stream (edge 0). "Loads at edge
``n``" means that a register takes the value at that edge. Meshlet ``m`` of a
group (from 0) is issued to its lane at edge ``6 + m`` with two lanes, and at
edge ``6 + floor(m / 2)`` with four.

.. table:: Latency budget of a full group of 32 meshlets without backpressure

   =====================================================  ============  ============
   Step                                                   Two lanes     Four lanes
   =====================================================  ============  ============
   Group header transfers                                 0             0
   Plane set complete, ``set_done`` high after this edge  5             5
   Planes 4 to 7 stored in the set                        6             6
   First issue                                            6             6
   Last issue                                             37            21
   Last lane result loads                                 42            26
   Compactor's writes and group completion load           44            28
   Retire's release pointer loads                         45            29
   Die port output register loads (``die<d>_valid``)      46            30
   Sampled at the port                                    47            31
   Requirement: 16 plus the culling time                  48            32
   =====================================================  ============  ============

Latency is measured from edge 0 to the first edge at which the port shows the
group's first entry for that die with ``die<d>_valid`` high. The figure holds
for a group that finds the rebase unit and the lanes idle, with every die
ready. A group behind another also waits for it. The culling time
of a group of ``n`` meshlets is ``2 * ceil(n / LANES)`` cycles. The first issue
can slip one edge when the lane phase does not match, which takes the budget's
one spare cycle. The latency therefore meets the requirement with no cycle to
spare, and any stage added to the path must be paid for elsewhere.

The rebase unit is on this path, because the first issue can use the plane
set in the cycle in which ``set_done`` is high. A lane loads planes 4 to 7 at
its start edge (edge 6), the same edge at which they are written into the set,
so it receives them through the rebase unit's bypass and the first issue stays
at edge 6.

Input stage
~~~~~~~~~~~

The skid holds two beats and takes a beat when ``desc_ready`` is high.
``desc_ready`` depends only on registers. It is low while the core is in reset,
while ``enable`` is clear, and while the skid is full. The head beat of the
skid is handled in order:

* A draw beat 0 is held until beat 1 arrives. The pair then passes to the
  rebase unit, which takes it only once every earlier group has been rebased.
* A group header passes to the rebase unit, which takes it when a plane set is
  free.
* A descriptor beat of an open group passes to the descriptor buffer with its
  meshlet count (1 to 4) and a last flag on the group's last beat.

Tracking rules:

* A group opens on a valid group header and closes when it has had
  ``ceil(count / 4)`` beats.
* Every header beat, valid or rejected, closes an open group. A group closed
  early gets a close marker, a buffer entry with a meshlet count of 0 and the
  last flag, so that the group completes downstream. The marker takes one
  buffer write slot before the header is handled.
* A group header with a count of 0 or above 32 is rejected, and descriptor
  beats are dropped until the next valid group header.
* A draw beat 0 that is not followed by beat 1, and a beat 1 without beat 0,
  leave the block without a draw header: every beat is then dropped until a
  complete draw header arrives. The same holds after a core reset.
* A group header that arrives without a draw header is dropped.

.. table:: Error events

   =====  ===============  ============================================================
   Bit    Name             Set when
   =====  ===============  ============================================================
   0      ``ORPHAN``       a descriptor beat is dropped
   1      ``EARLY_CLOSE``  a header beat closes a group before its last beat
   2      ``BAD_COUNT``    a group header has a count of 0 or above 32
   3      ``LONE_SECOND``  a draw beat 1 arrives without beat 0
   4      ``SHORT_DRAW``   a draw beat 0 is followed by any beat other than beat 1
   5      ``NO_DRAW``      a group header is dropped because no draw header is held
   =====  ===============  ============================================================

One beat can set several bits (a draw beat 0 that closes a group and is itself
cut short, for example). A group header with a bad count and no draw header
sets both ``BAD_COUNT`` and ``NO_DRAW``. The error counter counts beats that
set at least one bit.

The descriptor pins arrive 280 ps into the cycle, so no register that they
reach may wait on a select from downstream ready. The two skid entries are
therefore written in turn at a write pointer and read in turn at a read
pointer, and a beat never moves from one entry to the other. The entry at the
write pointer loads the pins in every cycle while the skid has room, and a beat
stays in it once ``desc_valid`` and ``desc_ready`` move the write pointer on.
Its load enable is a register alone. The count, the write pointer and
``entry_open`` take ``desc_valid`` only as the select between two next values
that are formed from registers and downstream ready. The group count of a header is judged on the
pins as the beat enters (a small compare of ``desc_data[111:104]``), and the
result is kept with the entry, so that ``group_valid`` does not wait for the
compare behind the read select. The beat, draw and group outputs are selected
from the entries by the read pointer, with a copy of the pointer for the data
so that the head decode sees a lightly loaded one.

.. table:: Input stage registers

   =========================  ===================================  ================================
   Register                   Loads                                Select
   =========================  ===================================  ================================
   ``entry_data`` (2)         ``desc_data``                        ``entry_open``
   ``entry_kind`` (2)         ``desc_kind``                        ``entry_open``
   ``entry_count_bad`` (2)    count of 0 or above 32 on the pins   ``entry_open``
   ``entry_open``             entry at the write pointer, none     ``desc_valid`` and ``desc_ready``
                              while the skid is full
   ``write_pointer``          advances on each beat taken          ``desc_valid`` and ``desc_ready``
   ``skid_count``,            beats held, room for a beat          ``desc_valid`` and ``desc_ready``
   ``skid_ready``
   ``read_pointer``,          advances when the head leaves        head handling and downstream
   ``data_pointer``           alone                                ready
   =========================  ===================================  ================================

Descriptor buffer
~~~~~~~~~~~~~~~~~

The buffer is a FIFO of 64 entries. Each entry holds a 512-bit beat in one row
of the two 64x256 macros, which share their address, and a meshlet count and
last flag in registers. The macros are single-port, so a cycle holds either one
write or one read. When the FIFO is empty, a beat passes to the head register
at the next edge without a macro access. Reads take priority, and the lanes
take a beat at most every other cycle, so writes get at least every other
cycle.

Rebase unit
~~~~~~~~~~~

The rebase unit keeps the current draw header and eight plane sets. A group
header is taken when a set is free, rebased as given under Culling arithmetic,
and written to the next set in order with the draw ID, the enables of that
moment (frustum, cone, die enables) and the count. Each plane takes three
pipeline stages (low Booth digits, high digits, then the shift and limit),
with planes 0 to 3 a cycle ahead of planes 4 to 7. Every stage ends in a
register of the unit, so the plane sets are loaded by plain register
transfers. The set is complete five edges after the header transferred, when
the unit was idle, and the unit takes at most one group header every four
cycles. A set is freed by the lane feeder once the group's last slot has been
issued. A draw header is taken only when no group is being rebased.

Planes 4 to 7 and the two inexact bits are written into the set one edge
after the rest of it, from their own register. In the cycle between the two
writes (the cycle in which ``set_done`` is high), a read of that set takes
planes 4 to 7 and the inexact bits from that register instead of the set. The
select depends only on registers (``set_done``, the read index and the index
of the set just written). An assertion in the unit checks that the second
write follows the first by exactly one edge and that every read in between
goes through the bypass.

Lane feeder
~~~~~~~~~~~

Each die queue ``d`` has a committed count ``Cd``: entries written and not
sent, plus space reserved and not yet written. The feeder starts the oldest
rebased group when

* its plane set is complete,
* ``Cd + count <= 1024`` for every die,
* fewer than eight groups are started and not yet released.

Starting adds the count to every ``Cd``. The compactor returns the unused part
when the group completes, and each entry sent on a die port subtracts one. The
lanes and the compactor therefore never stall once a group has started.

Slots alternate between the two halves of the lanes in every cycle: the lower
half (lanes 0 to ``LANES / 2 - 1``) in one cycle and the upper half in the
next. Meshlets go to the lanes in order, so each cycle issues ``LANES / 2``
meshlets. With two lanes, lane 0 takes meshlets 0 and 2 of a beat and lane 1
takes meshlets 1 and 3, and a beat takes four cycles. With four lanes, lanes 0
and 1 take meshlets 0 and 1 and lanes 2 and 3 the other two, and a beat takes
two cycles. A slot carries a tag with the group's count and draw ID,
``group_first`` on the group's first slot and ``group_end`` on the slot that
holds its last meshlet. A close marker is issued as an empty slot with
``group_end``.

Culling lane
~~~~~~~~~~~~

A lane takes a slot (descriptor, plane set and tag) and gives its result, with
the same tag, exactly five cycles later. It uses its plane multipliers for
planes 0 to 3 in the first cycle of a meshlet and planes 4 to 7 in the second.
A slot without a meshlet still passes its tag.

Compactor
~~~~~~~~~

Each cycle the compactor takes the results of one half of the lanes (one or two
meshlets), in meshlet order.
For each die it counts the survivors whose mask names the die (0, 1 or 2) and
passes them, in order, to that die's queue. It sets ``group_first`` on a
group's first entry to each die, ``multi_die`` when the mask has more than one
bit, and ``cone_skipped`` from the lane. On ``group_end`` it gives the retire
unit each die's survivor count, and gives the feeder the unused reservation
(the count less the survivors to that die). Both outputs are registered two
edges after the results load.

Die queue
~~~~~~~~~

Entry ``i`` of a queue lies in bank ``i mod 4`` at row ``floor(i / 4) mod 256``.
Pointers are 11 bits, counting modulo 2048. The queue keeps a write pointer,
the release pointer (given by the retire unit) and a read pointer (entries
sent). Two writes of one cycle always land in different banks. The output stage
prefetches up to four entries, reading up to two banks a cycle. A read that
meets a write in its bank waits. The port presents only entries below the
release pointer, and the prefetch may read further entries but holds their
valid low. The level is the write pointer less the read pointer.

A released entry that was written at least two cycles earlier reaches the port
register at the edge after the release pointer loads.

``die<d>_valid`` is the port register's valid gated by the synchronized core
reset. The reset clears the port register one edge after it takes effect, and
the gate lowers the valid in the cycle between, so that no entry transfers
there.

Retire unit
~~~~~~~~~~~

The retire unit keeps the completed groups in API order (at most eight, since
the feeder starts no more) with each die's survivor count. Each die has an
available credit ``credit - (release pointer - read pointer)``, a signed count.
The oldest completed group is released when its count to every die is at most
that die's available credit. The release adds the counts to the release
pointers in the same cycle, so that the next decision sees them. A lowered
credit register therefore holds back every release until that die drains.

Registers
~~~~~~~~~

The register block is reached from the register port through a four-phase
handshake across the clocks. The register side holds the request's address,
write flag and data, raises a request level and waits. The core side sees the
request through a two-stage synchronizer, performs the access, loads the read
data holding register and raises its acknowledge level. The register side sees
the acknowledge through its own synchronizer, takes the read data, pulses
``reg_ack`` and lowers its request. The core side then lowers its acknowledge.
The register side starts a new request only after it sees the acknowledge low.
The holding registers of the crossing have no reset, and each side loads its
own only while its side of the handshake is idle.

A core reset does not clear the core side's request synchronizer or its
acknowledge. During the reset the acknowledge can only fall, after the request
falls, and never rise. An acknowledge raised just before the reset therefore
stays until the register side has taken the data, and every request is
performed exactly once.

Clock gating
~~~~~~~~~~~~

A clock gate only saves power. Each gated register keeps its load enable in
its D path. Each gate's enable is the unit's activity, or its reset, or the
``gate_open`` register bit, so that every register sees its reset and the
power-virus run can force every gate open without changing the function. The
gates' test enable is ``scan_en``.

Clocks, resets and test
-----------------------

.. table:: Clocks

   =============  ===============  =========  ========================
   Clock          ``func``         ``shift``  Domain
   =============  ===============  =========  ========================
   ``clk_core``   689.65 ps        10 ns      everything but the below
   ``clk_reg``    10 ns            10 ns      ``reg_bridge``
   =============  ===============  =========  ========================

The clocks are asynchronous. The crossings are the register handshake (request
and acknowledge through ``sync_2ff``, with address, write flag and data held
stable while they cross) and the two reset pins.

Both resets are active low. Each pin passes through its own two-stage
``reset_sync`` in its domain, and every register resets synchronously, because
no ASAP7 scan flop has an asynchronous reset. A reset takes effect two edges
after the pin falls and ends two edges after it rises.

.. table:: Resets

   ===============  =========================================  ==================================
   Reset            Clears                                     Minimum length
   ===============  =========================================  ==================================
   ``rst_core_n``   every core register: queues, groups in     50 ns (five ``clk_reg`` cycles)
                    flight, plane sets, credits and registers
   ``rst_reg_n``    the register side of the handshake         40 ns (four ``clk_reg`` cycles)
   ===============  =========================================  ==================================

A core reset alone drops everything in flight, lowers ``desc_ready`` and every
``die<d>_valid`` in the cycle in which it takes effect and keeps them low
until it ends, and returns every
register to its reset value, except the handshake's acknowledge described
under Registers. A request that the core side has not performed by the second
core edge after ``rst_core_n`` falls is performed after the reset ends, because
the register side still holds it. One performed at those edges comes before
the reset, which undoes a write. The minimum length of ``rst_core_n`` lets
the register side take an acknowledge that was raised before the reset and lower its
request, so that the core side never reloads read data that the register side
is taking.

A register reset alone ends any request on the register side and keeps
``reg_ack`` low until it ends. The core side sees the request fall and lowers
its acknowledge. Core traffic is not affected. A write that the core had
already performed stays performed.

Scan is full. Sixteen chains are stitched by location after global placement,
chains 0 to 14 in the core domain and chain 15 in the register domain. The
core flops are split into 15 bands of equal count by height, and each chain
runs east along the upper half of its band and back west along the lower
half, so it starts and ends beside the scan pins on the west edge. Each
synchronizer's second stage follows its first stage in the chain, so a first
stage feeds nothing but its second stage and no chain ends on it. ASAP7's scan
flop has only an inverted output, so each stage inverts the shifted bit.
``scan_out`` is tied low in the RTL until stitching. While ``scan_en`` is
high, the SRAM wrappers hold chip enable low.

The clock enters at the north centre and runs down to a trunk just under the
descriptor buffer, 56 um above the south edge. From there the trunk is an
H-tree of large buffers: a root at the centre drives a buffer at the middle of
each half, and each half buffer drives four region taps, one 10 um above and
one 10 um below the trunk at the middle of each of its two columns (108 um
wide). Every path from the pin to a tap has the same buffers and nearly the
same length of wire. Each tap is the root of its region: the tree builder
builds the tree of the region's free-running flops under it, and the region's
clock gates and SRAM clock pins are then joined to the tap's own net. Every
register of a region therefore shares the clock path down to its tap, and only
the part below the tap is timed with the full 5% derate on each side of a path
inside the region.

The registers behind one clock gate lie all over the block, so each clock gate
is copied for every region that holds at least 48 of its registers, and a
larger group is halved until each copy drives at most 192. A copy takes the
gate's enable and test enable, so the gating does not change. The 32 gates
become 127. The tree builder builds a small tree behind each gate, with a
BUFx12f root. A gate that is not split, such as a die queue's, stays where
placement put it.

Each SRAM gets a buffer of its own just outside the bank rows, above its clock
pin, driven from its region's tap. The static drop is highest in the pin
channels between the banks, so no clock buffer is put there: the delay chain
of a gate that placement left in a channel stands at the channel's mouth.

The tree builder balances only inside each tree it builds. The flow therefore
measures, at the slow corner, the mean late arrival of each group of
registers: a region's free flops, the flops of one gate, or one SRAM. Inside
each region, every group that arrives early gets a chain of small buffers
ahead of its root, until it lies within about half a buffer step of the
region's latest flop group. Each region as a whole is then brought to the
latest region by a chain ahead of its tap, so that the delay that a whole
region needs is added once, above all its registers. Clock skew within the
core domain, counted over every flop and SRAM clock pin, must be at most
60 ps, and the registers of the descriptor and die ports must be clocked
within 30 ps of the mean flop arrival.

Placement runs before the tree, on ideal clocks that carry no insertion delay,
so it can't see what the tree will cost a path. The stages before the tree
therefore judge setup against the constraints' uncertainty (20 ps) plus an
allowance of 50 ps, which the flow adds to whatever the constraints give. A
path between two regions shares only the root, so with the tree's mean
insertion of about 380 ps at SS and 5% derates on each side, the derates cost
about 0.05 x 2 x 350 = 35 ps, counting the shared part above the halves as
common. The arrivals of two groups differ by up to the skew (38 ps), about
15 ps on a typical path. The allowance is the sum, rounded to 50 ps. On the
routed layouts of the closure runs, the clock term of the 20 worst register
paths (the capture latency less the launch latency, with pessimism removed)
averaged -38 ps (flow-5). The constraints themselves are unchanged, and the
stages after the tree use them as they are.

Power-virus workload
--------------------

The testbench's ``virus`` run is the workload for power and IR drop. It sets
``CTRL`` to 0xFF, so every clock gate is open and every enable set, holds
every die port ready, and sends 480 groups of eight meshlets back to back,
each after a new draw header. The run checks these properties as it goes:

* every sphere and cone bit of each descriptor inverts from one descriptor
  beat to the next;
* every plane, camera and draw ID bit inverts from one draw to the next, and
  every group header follows a new draw;
* exactly half of every group's meshlets survive, each to all four dies;
* a die port sends an entry in every cycle in which its queue holds a
  released entry.

The retire unit releases whole groups, so a queue that holds only entries of
an unreleased group is not read. With two lanes each die takes four entries
every eight cycles, so each queue is read in half the cycles of the window,
and the requirement that every queue is read in every cycle is not met.
Power is measured
from the first entry of group 80 at die 0 to that of group 400
(``virus_start_ns`` and ``virus_end_ns``), 2,560 cycles.

A group of eight is the smallest that keeps the throughput. With two lanes a
group of ``n`` meshlets takes ``n`` cycles, and it needs ``3 + n / 4`` beats on
the stream. The rebase unit takes a draw only while no group is being rebased
and spends four cycles on each group header, so a draw and a group take at
least five cycles. A group of four would need both in four cycles, and the run
then reaches 0.27 meshlets per lane per cycle. A group of eight leaves three
cycles to spare at the rebase unit and three on the stream. A second draw
before each group would take the stream's spare beats, but the rebase unit
then holds the group header back, and the run reaches only 0.39.

Booth arrays
~~~~~~~~~~~~

Every multiplier in the block is a radix-4 Booth array. Digit ``i`` of the
multiplier is read from bits ``2i + 1``, ``2i`` and ``2i - 1`` (bit -1 is zero)
and selects 0, M or 2M of the multiplicand M. Its row is that multiple XORed
with the digit's sign, bit ``2i + 1``, and 3:2 carry-save adders sum the rows.
Three facts set the virus values:

* Inverting the multiplier inverts every three-bit window. That keeps the
  magnitude of every digit above digit 0 and inverts its sign. Inverting the
  multiplicand inverts the selected multiple. A row whose digit is not zero
  therefore inverts every bit when exactly one of its two operands inverts,
  and keeps every bit when both invert.
* A zero digit (window 000 or 111) gives a row of sign bits only. Digit 0 has
  the fixed bit -1, so it is non-zero in both polarities only when bits 1 and 0
  of the multiplier differ.
* The sum of a full adder is the parity of its inputs and the carry their
  majority, so both invert when all three inputs invert. A carry-save level
  whose three rows all invert inverts entirely. The constant row of sign
  corrections keeps its value, which limits this.

Every multiplier operand of the virus therefore has bits 1 and 0 unequal and
no window 000 or 111, in both polarities, so every digit of every product
selects a multiple.

.. table:: Virus values (hexadecimal, per component where three are given)

   ========================  ==========================================  ==================================
   Field                     Draw 0                                      Role
   ========================  ==========================================  ==================================
   Normals of planes 0 to 3  5555 5A5A 6666, 9999 A5A5 AAAA,             multiplier of the rebase unit,
                             6969 9696 5A5A, A5A5 6666 9999              multiplicand of the lanes
   Planes 4 to 7             complements of planes 0 to 3                normal and distance
   Distance of plane ``u``   ``floor((-N . c * 2^e - N . O) / 2^14)``    puts the plane through the kept
                                                                         centre
   Camera                    1555 1555 1555                              gives ``Q = -1`` in both draws
   Draw ID                   5A5A5A                                      queue entries
   Group origin, scale       5555 5555 5555, ``e = 15``, 8 meshlets      held for every group
   Kept centre ``c``         555 5A5 659                                 multiplier of the plane products
   Kept radius               AAA                                         the inverted radius is 555
   Cone axis, cutoff         55 5A 65, 66                                multipliers of the cone products
   Meshlet index             5A5A5A5A, inverted in slots 1 and 3 and     queue entries
                             in odd groups
   ========================  ==========================================  ==================================

Draw 1 is the complement of draw 0 in every plane, camera and draw ID bit,
and the draws alternate. The eight plane sets are written in turn, so with one
draw before each group every set would always take the same draw and keep its
value. One more draw before every eighth group moves the alternation on by
one, so each set takes the other draw at each reuse, and its normals, limits,
inexact bits and draw ID invert.

Where each array toggles
~~~~~~~~~~~~~~~~~~~~~~~~

In the rebase unit the normal ``N`` is the multiplier and the group origin
``O`` the multiplicand. The origin is held and each new draw inverts ``N`` and
``D``, so every product row of the four plane units and the distance row
invert once a group, every eight cycles. Had the origin inverted too, the rows would keep their
values. Within a group the plane registers swap plane ``u`` and plane
``u + 4`` twice, and since each is the complement of the other, every row
inverts at each swap. The camera inverts with each draw, as do the camera
registers.

A lane multiplies the normal of plane ``u`` in the first cycle of a meshlet and
that of plane ``u + 4`` in the second, by the centre's Booth digits. Plane
``u + 4`` is the complement of plane ``u``, so every row inverts between the
two cycles. Lane 0 takes descriptors 0 and 2 of each beat and lane 1 the other
two, so a lane sees the slot values ``p``, ``q``, ``~p``, ``~q`` in four
meshlets running. A row at the first cycle of ``p`` and at the first cycle of
``~p``, four cycles apart, has inverted, so it can't have inverted at all four
edges between them. Over the eight cycles it inverts at most six times, and
these values reach six.

The cone offset is ``m = c - Q - 1`` in 25 bits. With ``Q = -1`` it is the
centre, sign extended, so inverting the centre inverts all 25 bits of the
multiplicand of the axis product. ``Q = floor((P - O) / 2^e)`` is -1 for both
``P`` and ``~P = -P - 1`` when both ``P - O`` and ``-P - 1 - O`` lie in
``[-2^e, -1]``. With ``O = 0x5555``, ``e = 15`` and ``P = 0x1555`` they are
-16,384 and -27,307. The sphere-inverted class keeps the kept class's cone, so
a lane takes ``(A, m)``, ``(A, ~m)``, ``(~A, ~m)`` and ``(~A, m)`` in turn.
Each step inverts exactly one operand, and every row of the axis product
inverts at every meshlet. The cutoff product multiplies ``K`` by bounds of
``|m|``, which inversion of ``m`` leaves unchanged. Its rows invert when ``K``
does, at half of the meshlets, which is the most for a value that depends on
one slot alone (``p``, ``q``, ``~p``, ``~q`` inverts at two of four steps).

The plane tests compare ``T + Rn + S`` with zero. For the kept sphere ``T + S``
is -1 on planes 0 to 3 and -4,438 on planes 4 to 7, against ``Rn`` of
44,728,320, so every sum is large and positive. For the inverted sphere the sum
of plane ``u`` or ``u + 4`` falls by ``|N . (2c + 1)|``, more than 9 times its
``Rn`` of 22,364,160 on units 0 and 1 and more than 3 times on units 2 and 3
(a unit being planes ``u`` and ``u + 4``), so the sums swing
between large positive and large negative values from one meshlet to the next.

Survivors by construction
~~~~~~~~~~~~~~~~~~~~~~~~~

Planes 0 to 3 pass through the kept centre. Plane ``u + 4`` is
``(-N - 1, -D - 1)``, nearly the same plane facing the other way. The kept sphere therefore lies inside all six frustum planes
and touches both sides of both split planes, so it survives to all four dies.
The inverted sphere (centre ``-c - 1``, radius 0x555) lies wholly outside
plane 0 or plane 4 and plane 1 or plane 5, all frustum planes. Draw 1 holds
draw 0's planes with ``u`` and ``u + 4`` exchanged, so the same holds under it.
With ``Q = -1`` in both draws the kept sphere is not back-facing with either
cone: ``2 Dlow`` is 820,400 against 1,311,948 with the kept cone, and -829,828
against 358,670 with the inverted one.

.. table:: Descriptor classes by slot

   ==========  ==================================  ==================================
   Beat        Slots 0 and 1                       Slots 2 and 3
   ==========  ==================================  ==================================
   Even        kept sphere, kept cone: survives    inverted sphere, kept cone: culled
   Odd         inverted sphere, inverted cone:     kept sphere, inverted cone:
               culled                              survives
   ==========  ==================================  ==================================

Two meshlets of every beat survive, four of every group, under either draw.
Each die's queue writes its entries to its four banks in turn, so a bank takes
every fourth entry. The index is inverted in slots 1 and 3 and in odd groups,
so it inverts from one entry to the next within a group and from each entry to
the next one in the same bank. Before it starts, the run checks each class under both draws with the
reference model.

Floorplan
---------

The outline is 4:1, wide in x. A starting utilization of 62% of the
synthesized cell and macro area fixed it at RTL freeze. The macros take
14,348 um2 (two 33.25 x 46.8 um and sixteen 16.72 x 42.0 um). At about
0.12 um2 a cell, 85,000 cells take about 10,200 um2 more, which gives a core of
about 400 um by 100 um.

The RTL was frozen at commit 308ecc6, whose netlist (92,954 cells, 27,668 um2
with the macros) gives 61.9% at a die of 432 x 108 um with a 1.35 um core
margin. The die height is now a setting of the flow, so later netlists change
the utilization, not the outline. An RTL change after the freeze needs a
reason from a timing or sign-off report, a review or a failing test.

The two 64x256 macros sit side by side at the centre of the north edge, with
their pin edges facing outward. The descriptor pins stand on the north edge on
either side of them, the low half and the stream's control pins to the west and
the high half to the east, and none over the macros, because the skid
registers behind the pins can't be placed under a macro. A soft placement
blockage 4 um wide runs along each pin edge of the buffer and under its lower
corner, so that the wires of the macro pins have tracks where they turn. The
rebase unit and the lane feeder sit below the buffer, and the lanes fill the
middle band. The sixteen 256x64 banks stand along the south edge in four
groups of four, one group under each die port's pins, each group as two
mirrored pairs around a pin channel. The middle 80 um of the south edge holds
the retire unit, in a fence 40 um wide on the south edge sized for its cells
at half density, since its registers serve all four die queues and would
otherwise be drawn toward the register block at the west end. The register
block sits at the west end. No macro is rotated, because their pins are on
M4, which runs east-west.

The rebase unit's held limits end its limit stage, the unit's deepest logic,
and drive the plane sets and both lanes with over 250 ps to spare. Placement
would spread them after those loads, so after global placement each of them,
with its load enable, is moved to the cells that drive its data input (see
the record ``held-limits``).

The macros' abstracts give no abutment rule, so every macro stands at least
0.288 um from its neighbour, four times the widest spacing rule of M1 to M4
(0.072 um, for wide M4). The pairs inside a die's group and the groups of dies
0 and 1 and of dies 2 and 3 are spaced so, as are the two buffer macros, and
the pin channels give up that width.

Signals use M1 to M7. Global routing leaves a quarter of the M2 to M4 tracks
to detailed routing for pin access, and one track of each gcell edge on M5 to
M7, which carry through wires only. M8 and M9 carry power only, as dense meshes over the
whole outline, fed by bumps at a 50 um pitch in a VDD and VSS checkerboard.
Each bump is a 16 um square pad that feeds the M9 straps of its own rail under
it. M9 straps run north-south in VSS and VDD pairs every 5.0 um (1.4 um wide),
and M8 straps east-west in pairs every 6.0 um (2.0 um wide, the layer's
widest), one pair centred on the lower bump row. M6 and M7 are sparse, since
signals share them. M5 carries a VDD and VSS pair every 2.7 um (0.12 um wide), which
is where the cells' M1 and M2 rails climb to the grid. In the 9.9 um pin
channels between the banks a pitch of 5.4 um left one M5 strap of each rail,
and those channels were the block's hot spots (see the record ``ir-channels``).

The static drop must be at most 3% at 1.25 times the virus power, that is
2.4% at the virus power itself. The first virus power figure was 188.7 mW at
TT (run signoff-1; 112.8 mW of it in the SRAMs, whose views are typical only,
so the figure is an estimate). With M8 pairs of 1.6 um every 10 um that grid
dropped 3.32% on VSS and 2.78% on VDD, the worst points lying between bumps,
so the M8 straps were widened and brought closer.

Spare cells
~~~~~~~~~~~

From release 1.2 the layout holds spare cells, so that a logic fix found after
sign-off can be made in metal and vias alone. They are placed after global
placement, before the scan chains are stitched and before the clock tree is
built, in groups on a grid over the core.

A group holds the gates that small fixes need, one flop and one tie cell:

.. table:: Spare group

   ========================  =====  =============================================
   Cell                      Count  Use
   ========================  =====  =============================================
   ``INVx1``                 2      Inversion, or a second stage of a buffer
   ``NAND2x1``, ``NOR2x1``   2, 2   Decodes and enables
   ``AOI22x1``, ``OAI22x1``  1, 1   A two-way select or an AND-OR term
   ``XOR2x1``                1      A compare bit
   ``BUFx2``                 1      A repeater on a long new wire
   ``SDFHx1``                1      A new register, on a scan chain
   ``TIELOx1``               1      Holds every gate input and the flop's D low
   ========================  =====  =============================================

The gates are of the regular threshold voltage, for the lowest leakage while
they wait. Their inputs are tied low, their outputs left open, and the gates
and the tie are marked dont_touch so that no repair step sizes or removes
them. The flop is not marked, because the clock tree builder must be free to
connect it. Its clock pin is joined to the ungated clock of the logic beside
it before the tree is built: ``clk_core`` in every group but the one nearest
the register bridge's flops, which takes ``clk_reg``. The register block's
core side (``csr``) is on ``clk_core``, so a new register there uses a
``clk_core`` flop. Each flop is stitched after the last logic flop of a chain
of its own clock, the core chain whose band of rows lies nearest, so that a
flop put to use later stays on a chain and a fix rewires only its D.

The grid pitch is 36 um in x and y, which leaves every logic cell within
about 25 um (half the diagonal) of a group. The core of 429.3 x 105.3 um takes
12 columns and 3 rows of points, 36 in all, at the centres of equal cells of
35.8 x 35.1 um. The script keeps each point that lies on a row, since rows
are cut around the macros and their halos: 25 of the 36. Each pin channel
between two banks also gets a group, unless a grid point already lies in it,
and so does the retire fence. The channel of die 0's first pair holds a grid
point, so 7 channels and the fence add 8 groups, 33 in all, with 396 cells.
That is about 0.3% of the placed cells. Every figure of this document, the
README and the run records counts spares apart from the logic cells.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.3 adds ``STATUS[1]`` and the ``ID`` revision (see the interface's
register map) to the release 1.2 database without touching its cells. The
change lives as patches in ``eco/`` to copies of the RTL, the model and the
testbench, and ``make eco-layout`` applies it to the base's final database
in a build folder of its own. The load enable and the decodes of the
``STATUS`` and ``ID`` words already exist in the base netlist and are found
by their function over the address and handshake registers. The read-data
register has no enable, so its hold lies in its D logic, and each new term
enters as ``D | (load & term)``. The holding register of the input stage's
``has_draw`` flag is the ``clk_core`` spare flop nearest the read-data
register. Only the nets whose pins change are routed again, while every
other wire is held, so the ECO changes metal and vias alone. Its own
sign-off configuration keeps the base's ports, base layers, placement, pins,
pin order, outline and clock tree, and bounds the cells added, removed,
resized and moved at 0.

1.5 GHz grade
~~~~~~~~~~~~~

Release 1.4 is release 1.3's function laid out again so that it signs off
with ``clk_core`` at 666.67 ps (1.5 GHz) in ``func`` at SS, with the same
derates and uncertainty, and hold at FF. Port budgets are absolute and hold
does not depend on the period, so the same layout also meets 689.65 ps and
serves both parts. The sources are the patched copies that ``make
eco-sources`` writes, and ``ID`` still reads 0x4D430102. The grade is a
variant of the flow (``make GRADE=fast``) with its own constraints, settings,
design description and build folder, and the base and the ECO stay as
released: the digests of their final netlists and DEFs are committed, and
every build of either is compared with them.

Cycles do not change, so the latency budget has no cycle to spare and no
stage may be added. After 20 ps of uncertainty the descriptor inputs keep
366.7 ps and the die ports 306.7 ps, 23 ps less than at 1.45 GHz. The
crossing and reset bounds of the grade's constraints are one grade period,
666 ps.

The limit stage ends at the held limits, whose own loads, the plane sets and
both lanes, are far from critical (see the floorplan above). In the grade
each held register and the cells that feed it alone go to the median place
of the registers that launch the stage, and, with them fixed, placement goes
on from where the other cells stand, so that the stage's logic gathers
between its two ends. Registers within 20 ps at SS take the SLVT twin before
the routed repair.

Sign-off charges each SRAM its full-rate power at 1.45 GHz (4 and 2 mW),
while the virus runs at 1.5 GHz. The grade's drop on each rail is therefore
taken as sign-off's drop times 689.65 / 666.67 (1.0345), an upper bound
because leakage and the logic's share are scaled twice, and it must stay
under 2.4% of the supply at the virus power. The outline, pin sides, signal
layers and bump pattern are those of the base. Macro places inside the
outline, the spare grid, the chain order and the strap widths and pitches
could change only for a report that shows them limiting the grade, and none
did.

Power and hold margin of the 1.5 GHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is the same part as release 1.4, with the same sources,
constraints, design description, outline, pins, macro places and spare
grid, laid out again so that its logic draws no more on the virus run than
release 1.3 does for the same work. Sign-off charges the SRAMs their Liberty
power at the virus activity plus a fixed 4 or 2 mW each (40 mW in all), the
same for any layout of the part, so the goal is set on the rest: at most
115.0 mW of ``power_mw`` less ``macro_power_mw`` at TT and 1.5 GHz. Hold
must keep at least 6 ps at every corner in both modes, since a parent that
times the block flat reads hold inside it 4 to 6 ps worse, and setup at SS
at least release 1.4's 4.1 ps. The scaled drop and the global-route overflow
may be no worse than release 1.4's (2.36% and 34 gcells).

Release 1.4's extra power lies in switched wire, on repair-buffered nets of
the rebase unit and the lanes, and in the flops and drivers that repair
upsized for it (run record ``fast-b-diagnosis``). The wire comes from the
netlist: synthesis for 666.67 ps shaped logic that placement spread over 13%
more wire than the same sources synthesized for 689.65 ps. Release 1.5
therefore synthesizes the patched sources for the 1.45 GHz part's functional
constraints, as release 1.3 did, and lays the netlist out with the grade's
constraints and settings (``make fast-b-gds``, run record ``fast-b-1``).
Hold repair frees ``scan_en``, so the scan hops of the shift mode are
repaired with the functional paths.

The mean clock insertion follows the tree that the new placement gives; a
change of more than 10 ps from release 1.4's is stated in the integration
notes, and the hand-off's timing models carry it. The sign-off configuration
``mcs-fast-b`` holds the power, hold and setup goals beside the locked
limits, and its ``[frozen]`` table keeps release 1.4's ports, pins, pin
order and outline. The floorplan check compares the macro places and the
spare grid with release 1.4's, and release 1.4 is frozen like releases 1.2
and 1.3 by the digests of its final netlist and DEF.

Die valid at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 gates each ``die<d>_valid`` with the synchronized core reset, as
an ECO on release 1.5's final layout (``make reset-eco-gds``, run record
``reset-eco-1``). The path from the reset register to a die port has the
output budget: 666.67 ps less the 340 ps output delay and the 20 ps
uncertainty, about 307 ps from the mean clock arrival. The reset register's
own tree already reaches the die queues 600 to 780 ps after the edge at SS,
so the ECO does not tap it. A ``BUFx12f`` beside the reset register drives
one branch to each die, with an SLVT ``BUFx12f`` repeater for each 120 um,
since an RVT ``BUFx4f`` stage costs about 50 ps at SS. Each branch ends in a
``NOR2x2`` before the die's port buffer, fed by the valid register's
``QN``. The new cells take the place of fill cells, so every other cell keeps
its master and place, and release 1.5 is frozen by its digests.

Size
----

The plan expected about 12,000 cells a lane and 80,000 in all at four lanes.
Trial synthesis at four lanes gave 122,262 cells, of which the rebase unit
with its eight plane sets took about 44,000 and each lane about 13,000. The
plane sets alone hold 5,880 bits (8 sets of 735), each with its load
multiplexer, and the lanes read them through a 735-bit, eight-way multiplexer.
A lane count of 2 comes nearest the planned 85,000 cells, so ``LANES`` is 2.
The counts at each lane count are kept with the runs.
