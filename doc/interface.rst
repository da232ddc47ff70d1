Mullein-MCS interface
=====================

This document gives what is seen at the ports and registers of ``mcs_top``,
fully enough to verify the block from. The function behind it is in the
Mullein-MCS specification.

Ports
-----

.. table:: Ports

   ======================  ===  =====  ==========  ==========================================
   Port                    Dir  Width  Clock       Description
   ======================  ===  =====  ==========  ==========================================
   ``clk_core``            in   1                  Core clock, 1.45 GHz
   ``rst_core_n``          in   1      async       Core reset, active low
   ``desc_valid``          in   1      clk_core    Descriptor stream valid
   ``desc_ready``          out  1      clk_core    Descriptor stream ready
   ``desc_kind``           in   2      clk_core    Beat kind
   ``desc_data``           in   512    clk_core    Beat data
   ``die<d>_valid``        out  1      clk_core    Die port ``d`` valid (d = 0 to 3)
   ``die<d>_ready``        in   1      clk_core    Die port ``d`` ready
   ``die<d>_data``         out  64     clk_core    Die port ``d`` entry
   ``clk_reg``             in   1                  Register clock, 100 MHz
   ``rst_reg_n``           in   1      async       Register reset, active low
   ``reg_req``             in   1      clk_reg     Register request
   ``reg_write``           in   1      clk_reg     1 for a write
   ``reg_addr``            in   16     clk_reg     Byte address
   ``reg_wdata``           in   32     clk_reg     Write data
   ``reg_ack``             out  1      clk_reg     Acknowledge, one cycle
   ``reg_rdata``           out  32     clk_reg     Read data, valid with ``reg_ack``
   ``scan_en``             in   1      both        Scan shift enable
   ``scan_in``             in   16     both        Scan chain inputs
   ``scan_out``            out  16     both        Scan chain outputs (low before stitching)
   ======================  ===  =====  ==========  ==========================================

Die 0 is the local die. Dies 1 to 3 are the link adapters.

Streams
-------

The descriptor stream and the die ports are valid/ready streams. A beat or
entry transfers at a rising edge of ``clk_core`` at which valid and ready are
both high. Once the block raises ``die<d>_valid``, it holds the valid and the
data until the entry transfers, unless a core reset intervenes. The front end
may lower ``desc_valid`` before its beat transfers. ``desc_ready``
and ``die<d>_valid`` depend only on registers. From the cycle in which a core
reset takes effect until it ends, ``desc_ready`` and every ``die<d>_valid``
are low, so the last transfer before the reset falls at the second core edge
after ``rst_core_n`` falls.

Beat formats
------------

``desc_kind`` gives the beat's kind. Bits not listed are reserved. The block
ignores them, and the front end should drive them low.

.. table:: Beat kinds

   ======  ================================
   Kind    Beat
   ======  ================================
   0       Descriptors, four per beat
   1       Group header
   2       Draw header, first beat
   3       Draw header, second beat
   ======  ================================

A plane takes 80 bits: normal x at [15:0], y at [31:16] and z at [47:32], each
signed with 14 fraction bits, then the signed distance at [79:48] with 16
fraction bits.

.. table:: Draw header, first beat

   ===========  ==================================
   Bits         Field
   ===========  ==================================
   [79:0]       Frustum plane 0
   [159:80]     Frustum plane 1
   [239:160]    Frustum plane 2
   [319:240]    Frustum plane 3
   [399:320]    Frustum plane 4
   [479:400]    Frustum plane 5
   ===========  ==================================

.. table:: Draw header, second beat

   ===========  ==================================
   Bits         Field
   ===========  ==================================
   [79:0]       Split plane 0 (bit 0 of the die index)
   [159:80]     Split plane 1 (bit 1 of the die index)
   [191:160]    Camera x, signed, 16 fraction bits
   [223:192]    Camera y
   [255:224]    Camera z
   [279:256]    Draw ID, unsigned
   ===========  ==================================

.. table:: Group header

   ===========  ==================================
   Bits         Field
   ===========  ==================================
   [31:0]       Origin x, signed, 16 fraction bits
   [63:32]      Origin y
   [95:64]      Origin z
   [99:96]      Scale exponent ``e`` (0 to 15)
   [111:104]    Meshlet count (1 to 32 valid)
   ===========  ==================================

Descriptor ``j`` of a descriptor beat lies at bits ``[128 * j + 127 : 128 * j]``.

.. table:: Descriptor

   ===========  ==================================
   Bits         Field
   ===========  ==================================
   [31:0]       Meshlet index, unsigned
   [43:32]      Centre x, signed
   [55:44]      Centre y, signed
   [67:56]      Centre z, signed
   [79:68]      Radius, unsigned
   [87:80]      Cone axis x, signed
   [95:88]      Cone axis y, signed
   [103:96]     Cone axis z, signed
   [111:104]    Cone cutoff, signed
   ===========  ==================================

Die port entry
--------------

.. table:: Entry on ``die<d>_data``

   ===========  =================  ============================================
   Bits         Field              Meaning
   ===========  =================  ============================================
   [31:0]       ``index``          Meshlet index
   [55:32]      ``draw_id``        Draw ID of the meshlet's group
   [56]         ``group_first``    First entry of its group to this die
   [57]         ``multi_die``      The meshlet also goes to another die
   [58]         ``cone_skipped``   The cone test was enabled but out of range
   [63:59]                         Zero
   ===========  =================  ============================================

Each die receives its entries in API order: groups in the order of their
headers, and within a group, descriptors in beat order.

Register port
-------------

The register port is a request/acknowledge port on ``clk_reg``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold all of
them stable until ``reg_ack`` is high for one cycle. ``reg_rdata`` is valid in
that cycle. Lower ``reg_req`` in the cycle after ``reg_ack``, or keep it high
with a new request, which the block takes once its previous handshake has
finished. A request takes about five ``clk_reg`` cycles. ``reg_ack`` stays low
while the register side is in reset.

Addresses are byte addresses of 32-bit registers. ``reg_addr[1:0]`` is
ignored. A read of an address not listed returns zero, and a write to it is
acknowledged and has no effect.

.. table:: Register map

   ========  ================  ======  ============  ======================================
   Address   Name              Access  Reset         Description
   ========  ================  ======  ============  ======================================
   0x000     ``CTRL``          RW      0x000000F7    Control, below
   0x004     ``STATUS``        RO                    Status, below
   0x008     ``ERROR``         W1C     0             Sticky error bits [5:0]
   0x00C     ``ERROR_COUNT``   RW      0             Beats that set an error bit, 16 bits,
                                                     saturating. A write clears it
   0x010     ``CREDIT0``       RW      1024          Credits of die 0, [10:0]
   0x014     ``CREDIT1``       RW      1024          Credits of die 1
   0x018     ``CREDIT2``       RW      1024          Credits of die 2
   0x01C     ``CREDIT3``       RW      1024          Credits of die 3
   0x020     ``WATERMARK0``    RW      768           Queue level watermark of die 0, [10:0]
   0x024     ``WATERMARK1``    RW      768           Watermark of die 1
   0x028     ``WATERMARK2``    RW      768           Watermark of die 2
   0x02C     ``WATERMARK3``    RW      768           Watermark of die 3
   0x030     ``LEVEL0``        RO      0             Entries written and not sent, die 0
   0x034     ``LEVEL1``        RO      0             Die 1
   0x038     ``LEVEL2``        RO      0             Die 2
   0x03C     ``LEVEL3``        RO      0             Die 3
   0x040     ``GROUPS``        RW      0             Group headers taken by the rebase unit
   0x044     ``MESHLETS``      RW      0             Meshlets tested
   0x048     ``SURVIVORS``     RW      0             Meshlets sent to at least one die
   0x050     ``SENT0``         RW      0             Entries sent on die port 0
   0x054     ``SENT1``         RW      0             Die port 1
   0x058     ``SENT2``         RW      0             Die port 2
   0x05C     ``SENT3``         RW      0             Die port 3
   0x060     ``ID``            RO      0x4D430102    Block ID, revision and lane count, below
   ========  ================  ======  ============  ======================================

The counters at 0x040 to 0x05C are 32 bits and wrap. A write of any value
clears a counter.

.. table:: ``CTRL``

   ======  ==================  ======  ===============================================
   Bits    Field               Reset   Description
   ======  ==================  ======  ===============================================
   [0]     ``enable``          1       Take beats on the descriptor stream
   [1]     ``frustum_enable``  1       Cull against the frustum planes
   [2]     ``cone_enable``     1       Cull back-facing meshlets
   [3]     ``gate_open``       0       Force every clock gate open
   [7:4]   ``die_enable``      0xF     Dies that may receive entries. A die's queued
                                       entries are still sent after its bit is
                                       cleared, and still hold space in its queue for
                                       the start rule
   ======  ==================  ======  ===============================================

.. table:: ``STATUS``

   ========  ==================  ===============================================
   Bits      Field               Description
   ========  ==================  ===============================================
   [0]       ``idle``            No beat, group or entry is held anywhere. A
                                 draw header kept for later groups does not count
   [1]       ``draw_ready``      The input stage holds a complete draw header
   [7:4]     ``sets_in_use``     Plane sets holding a group (0 to 8)
   [11:8]    ``above_mark``      Die ``d``'s level is at least its watermark
   ========  ==================  ===============================================

.. table:: ``ID``

   ========  ==============  =============  ========================================
   Bits      Field           Value          Description
   ========  ==============  =============  ========================================
   [31:16]   ``block``       0x4D43         Block code
   [15:8]    ``revision``    1              Register revision of the release
   [7:0]     ``lanes``       ``LANES`` (2)  Culling lane count
   ========  ==============  =============  ========================================

A credit write below 32 stores 32, and one above 1,024 stores 1,024, so that
one full group always fits. The clamp compares all 32 bits of the written
value. Bits outside the listed fields read 0 and ignore writes.

Releases
--------

Release 1.3 adds ``STATUS[1]`` and the revision field of ``ID``. The revision
field tells release 1.2 from the later releases, which all read ``ID`` as
0x4D430102. Release 1.6 keeps the registers of release 1.3. In releases 1.2 to 1.5 each ``die<d>_valid`` falls one cycle
after a core reset takes effect, so an entry that waits at a ready die
transfers at the third core edge after ``rst_core_n`` falls.

.. table:: Register values by release

   =======  ==================  ==============
   Release  ``STATUS[1]``       ``ID``
   =======  ==================  ==============
   1.2      always 0            0x4D430002
   1.3      ``draw_ready``      0x4D430102
   =======  ==================  ==============

Draw header status
------------------

``STATUS[1]`` (``draw_ready``) is high while the input stage holds a complete
draw header, that is, while group headers are taken rather than dropped for
want of a draw. It is set when both beats of a draw header leave the input
stage's two-beat skid together, and cleared when the input stage drops a short
draw header (a first beat followed by any beat other than a second beat) or a
lone second beat, and by a core reset. A group header, descriptor beats and a
first beat waiting alone in the skid leave it as it is, and a new draw header
keeps it high. Like ``STATUS[0]``, it is read through a holding register on
the core clock that has no reset and takes its input at every core edge.

The bit follows the beat that decides it, that is, the second beat of a draw
header, the beat after a first beat, or a lone second beat. When that beat
transfers at core edge n and nothing is ahead of it in the skid, the input
stage changes its flag at edge n + 1 and the holding register takes the new
value at edge n + 2. A read returns the holding register as it stands before
the edge at which the core side performs the read, so a read performed at
edge n + 2 or earlier returns the old value and one performed at edge n + 3
or later returns the new value. The core side performs a read or a write at
the third core edge after the ``clk_reg`` edge at which the block takes the
request.

A draw header whose first beat waits behind other beats, behind an open group,
or for the rebase unit, which takes no draw header in the four core cycles
after it takes a group header, leaves the skid later. The bit then rises two
core cycles after the draw header leaves the skid.

.. table:: ``STATUS[1]`` timing, with the deciding beat at core edge n

   ==============================================================  ====================================
   Event                                                           Holding register
   ==============================================================  ====================================
   Second beat of a draw header transfers                          1 from edge n + 2
   Beat other than a second beat transfers after a first beat      0 from edge n + 2
   Lone second beat transfers                                      0 from edge n + 2
   ``rst_core_n`` falls                                            0 from the fourth core edge after it
   ``rst_core_n`` rises                                            0, and 1 at the earliest from the
                                                                   seventh core edge after it
   ``rst_reg_n`` falls or rises                                    Unchanged
   ==============================================================  ====================================

A core reset clears the input stage's flag at the third core edge after
``rst_core_n`` falls, and the holding register, although it has no reset,
takes that 0 at the next edge and keeps it for the rest of the reset. The
input stage takes no beat before the core reset ends, and a draw header
offered at the first edge at which ``desc_ready`` is high reaches the holding
register at the seventh core edge after ``rst_core_n`` rises. A read performed
in the first core cycle after a core reset ends therefore returns 0 in bit 1.
That includes a read that was pending during the reset, which the core side
performs in that cycle. A register reset does not touch the bit, so a read
raised in the first ``clk_reg`` cycle after ``rst_reg_n`` rises returns the
state of the input stage.

Where requests meet
-------------------

.. table:: Outcomes

   ===========================================  ===========================================
   Case                                         Outcome
   ===========================================  ===========================================
   A counter is written in a cycle in which     The write wins. The event of that cycle is
   it counts                                    not counted
   ``ERROR`` is written with a bit set in the   The bit stays set
   cycle in which that error occurs
   ``CTRL`` enables change while groups are     Each group uses the enables of the cycle in
   held                                         which the rebase unit took its header. A
                                                group whose header transfers at or after
                                                the edge at which a ``CTRL`` write is
                                                performed, with nothing ahead of it and the
                                                rebase unit idle, uses the new enables
   A credit register is lowered below the       Releases stop until that die's sent entries
   entries released and not sent                bring it back within the register
   Two entries of one cycle to one die          Written in meshlet order to different banks
   The prefetch and a compactor write meet in   The write goes first, the read waits
   one bank
   A register request is pending when           A request that the core side has not
   ``rst_core_n`` is asserted, not yet          performed by the second core edge after
   acknowledged                                 ``rst_core_n`` falls is performed after the
                                                reset ends. One performed at those edges
                                                comes before the reset, which undoes a
                                                write
   A register request has been acknowledged     The register side takes the data held before
   when ``rst_core_n`` is asserted              the reset. A write is not performed
                                                again
   ``rst_reg_n`` is asserted during a request   The request ends. A write that the core side
                                                had performed stays performed. A request
                                                still high when the reset ends is taken
                                                again
   A ``STATUS`` read as a draw header changes   Bit 1 is the old value if the core side
                                                performs the read at or before edge n + 2
                                                of the deciding beat, and the new value
                                                from edge n + 3
   ===========================================  ===========================================

Resets
------

Both resets are active low and asynchronous at the pins. Hold ``rst_core_n``
low for at least 50 ns and ``rst_reg_n`` for at least 40 ns, with both clocks
running. A reset takes effect two edges of its clock after the pin falls. The
first access after a reset ends is taken normally: a descriptor beat at the
first edge at which ``desc_ready`` is high, and a register request raised in
the first ``clk_reg`` cycle after ``rst_reg_n`` rises. ``clk_reg`` may stop
while no request is in flight.

After a core reset, beats are dropped until a complete draw header arrives.
