Mullein-MCS unit interfaces
===========================

Each unit is one module in ``rtl/``. The types named below are in
``mcs_pkg``. Every unit runs on ``clk`` (``clk_core``) with ``rst_n``, the
synchronized core reset, active low, unless noted. All outputs to another unit
are registered unless marked "comb". Timing refers to the edges of the
latency budget in the Mullein-MCS specification.

desc_input
----------

.. table::

   ===================  ===  ==============================  =====================================
   Port                 Dir  Type                            Notes
   ===================  ===  ==============================  =====================================
   ``enable``           in   logic                           ``CTRL.enable``
   ``desc_valid``       in   logic                           top port
   ``desc_ready``       out  logic                           top port, from registers only
   ``desc_kind``        in   logic [1:0]                     top port
   ``desc_data``        in   logic [511:0]                   top port
   ``draw_valid``       out  logic                           complete draw header
   ``draw_ready``       in   logic                           rebase takes it
   ``draw_planes``      out  plane_t [7:0]                   frustum 0 to 5, split 0 and 1
   ``draw_camera``      out  logic signed [2:0][31:0]        x, y, z
   ``draw_id``          out  logic [23:0]
   ``group_valid``      out  logic                           valid group header
   ``group_ready``      in   logic                           rebase takes it
   ``group_origin``     out  logic signed [2:0][31:0]        x, y, z
   ``group_scale``      out  logic [3:0]
   ``group_count``      out  logic [5:0]                     1 to 32
   ``beat_valid``       out  logic                           to the descriptor buffer
   ``beat_ready``       in   logic
   ``beat_data``        out  logic [511:0]
   ``beat_count``       out  logic [2:0]                     meshlets in the beat, 0 for a marker
   ``beat_last``        out  logic                           last beat of the group, or a marker
   ``error_event``      out  logic [5:0]                     one-cycle pulses, bit order of ERROR
   ``error_beat``       out  logic                           pulse, the beat set some bit
   ``busy``             out  logic                           skid or draw beat 0 held
   ===================  ===  ==============================  =====================================

The three outputs (draw, group, beat) come from the head of the skid in
order, so at most one transfers a cycle. The ``draw_*``, ``group_*`` and
``beat_*`` values are combinational from the skid's registers, through the
select of the head and tail entries by a registered read pointer, and they are
stable while valid is high.

desc_buffer
-----------

Ports ``scan_en``; ``beat_*`` as above (in, with ``beat_ready`` out);
``head_valid`` (out), ``head_data`` [511:0], ``head_count`` [2:0],
``head_last``, ``head_pop`` (in, comb from the feeder, only while
``head_valid``); ``empty`` (out). A beat pushed into an empty buffer is at the
head after the next edge. After a pop at edge ``t`` the next held beat is at
the head after edge ``t + 2`` at the latest. The feeder pops at most every
other cycle.

rebase
------

.. table::

   ===================  ===  ==============================  =====================================
   Port                 Dir  Type                            Notes
   ===================  ===  ==============================  =====================================
   ``gate_open``        in   logic                           ``CTRL.gate_open``
   ``scan_en``          in   logic                           clock gate test enable
   ``frustum_enable``   in   logic                           sampled with each group header
   ``cone_enable``      in   logic
   ``die_enable``       in   logic [3:0]
   ``draw_*``           in                                   from desc_input, with ``draw_ready`` out
   ``group_*``          in                                   from desc_input, with ``group_ready`` out
   ``set_done``         out  logic                           pulse, the next set in order is complete
   ``set_release``      in   logic                           pulse from the feeder, the oldest set is free
   ``read_index``       in   logic [2:0]                     from the feeder
   ``read_set``         out  plane_set_t                     comb, set ``read_index``
   ``sets_in_use``      out  logic [3:0]                     0 to 8
   ``busy``             out  logic                           a rebase is in progress
   ===================  ===  ==============================  =====================================

Sets are written in order 0, 1, ... 7, 0. With the header transferring at edge
0 and taken at edge 1, the set is written by edge 5 and ``set_done`` is high in
the cycle after. Planes 4 to 7 and ``split_inexact`` are written one edge later
(edge 6), and in the cycle while ``set_done`` is high ``read_set`` gives them
from the unit's own register when ``read_index`` names the set just written.
``draw_ready`` is low for four cycles after a header is taken, and
``group_ready`` for three. ``busy`` stays high until planes 4 to 7 are stored.
``read_set`` is valid only while the set at ``read_index`` is complete.

lane_feeder
-----------

.. table::

   =====================  ===  ==============================  =====================================
   Port                   Dir  Type                            Notes
   =====================  ===  ==============================  =====================================
   ``head_*``             in                                   from desc_buffer, ``head_pop`` out
   ``set_done``           in   logic
   ``set_release``        out  logic
   ``read_index``         out  logic [2:0]
   ``read_set``           in   plane_set_t
   ``sent``               in   logic [3:0]                     one per entry sent on die port ``d``
   ``return_valid``       in   logic                           from the compactor
   ``return_amount``      in   logic [3:0][5:0]                unused reservation per die
   ``released``           in   logic                           pulse from retire, one group released
   ``issue_start``        out  logic [LANES-1:0]               per lane, its slot starts this cycle
   ``issue_valid``        out  logic [LANES-1:0]               per lane, the slot holds a meshlet
   ``issue_descriptor``   out  descriptor_t [LANES-1:0]
   ``issue_set``          out  plane_set_t                     shared by the lanes
   ``issue_tag``          out  slot_tag_t [LANES-1:0]
   ``busy``               out  logic                           a group started and not yet released
   =====================  ===  ==============================  =====================================

``issue_start`` is high for the lower half of the lanes in one cycle and the
upper half in the next, alternating in every cycle whether or not a slot holds
anything. Each cycle's slots take the next ``LANES / 2`` meshlets in order.
Lanes take the slot at the edge that ends the cycle in which their
``issue_start`` is high. The first slot of a group loads at edge 6, or 7 when the lane phase does not match.

cull_lane
---------

.. table::

   ===================  ===  ==============================  =====================================
   Port                 Dir  Type                            Notes
   ===================  ===  ==============================  =====================================
   ``gate_open``        in   logic
   ``scan_en``          in   logic
   ``start``            in   logic                           the slot starts
   ``valid``            in   logic                           the slot holds a meshlet
   ``descriptor``       in   descriptor_t
   ``planes``           in   plane_set_t
   ``tag``              in   slot_tag_t
   ``out_start``        out  logic                           ``start`` five cycles later
   ``out_result``       out  lane_result_t
   ``out_tag``          out  slot_tag_t
   ===================  ===  ==============================  =====================================

``out_result.survive`` and ``die_mask`` already include the enables and die
enables of the plane set. ``die_mask`` is zero unless ``survive``, and
``survive`` is zero unless ``valid``.

compactor
---------

.. table::

   ===================  ===  ==============================  =====================================
   Port                 Dir  Type                            Notes
   ===================  ===  ==============================  =====================================
   ``lane_start``       in   logic [LANES-1:0]               ``out_start`` of each lane
   ``lane_result``      in   lane_result_t [LANES-1:0]
   ``lane_tag``         in   slot_tag_t [LANES-1:0]
   ``write_count``      out  logic [3:0][1:0]                entries to die ``d`` this cycle
   ``write_entry``      out  entry_t [3:0][1:0]              first in slot 0
   ``done_valid``       out  logic                           a group completed
   ``done_count``       out  logic [3:0][5:0]                its survivors per die
   ``return_valid``     out  logic
   ``return_amount``    out  logic [3:0][5:0]
   ``meshlets``         out  logic [1:0]                     meshlets tested this cycle
   ``survivors``        out  logic [1:0]                     meshlets with a nonzero mask
   ``busy``             out  logic
   ===================  ===  ==============================  =====================================

For lane results that load at edge ``t``, ``write_*``, ``done_*`` and
``return_*`` load at edge ``t + 2``.

die_queue
---------

.. table::

   ===================  ===  ==============================  =====================================
   Port                 Dir  Type                            Notes
   ===================  ===  ==============================  =====================================
   ``gate_open``        in   logic
   ``scan_en``          in   logic
   ``write_count``      in   logic [1:0]
   ``write_entry``      in   entry_t [1:0]
   ``release_pointer``  in   logic [10:0]                    from retire
   ``read_pointer``     out  logic [10:0]                    entries sent, modulo 2048
   ``level``            out  logic [10:0]                    written and not sent
   ``sent``             out  logic                           pulse, an entry transferred
   ``port_valid``       out  logic                           ``die<d>_valid`` before the reset gate
   ``port_ready``       in   logic                           ``die<d>_ready``
   ``port_data``        out  logic [63:0]                    ``die<d>_data``
   ``busy``             out  logic
   ===================  ===  ==============================  =====================================

The queue contains its four ``sram_256x64`` banks. An entry whose write
inputs were valid in the cycle after edge ``w`` and which is released by a
release pointer that loads at edge ``r`` is on the port, valid, after edge
``max(r + 1, w + 2)`` when the port is free.

retire
------

.. table::

   ===================  ===  ==============================  =====================================
   Port                 Dir  Type                            Notes
   ===================  ===  ==============================  =====================================
   ``done_valid``       in   logic
   ``done_count``       in   logic [3:0][5:0]
   ``credit``           in   logic [3:0][10:0]               32 to 1024
   ``read_pointer``     in   logic [3:0][10:0]
   ``release_pointer``  out  logic [3:0][10:0]
   ``released``         out  logic                           pulse, to the feeder
   ``busy``             out  logic                           a completed group is held
   ===================  ===  ==============================  =====================================

A group whose ``done_valid`` is high in the cycle after edge ``t`` is released,
if the credits allow, by a release pointer that loads at edge ``t + 1``.

csr
---

Core domain. Ports: ``request_async`` (the register side's request level),
``request_write``, ``request_address`` [15:0], ``request_wdata`` [31:0] (held
by the register side), ``acknowledge`` (level, to the register side),
``read_data`` [31:0] (holding register, no reset); the fields
``enable``, ``frustum_enable``, ``cone_enable``, ``gate_open``,
``die_enable`` [3:0], ``credit`` [3:0][10:0], ``watermark`` [3:0][10:0]; and
the events ``error_event`` [5:0], ``error_beat``, ``group_taken``,
``meshlets`` [1:0], ``survivors`` [1:0], ``sent`` [3:0], ``level``
[3:0][10:0], ``sets_in_use`` [3:0], ``idle``. The request passes a
``sync_2ff`` inside ``csr``.

reg_bridge
----------

Register domain (``clk_reg``, ``rst_n`` the synchronized register reset).
Ports: the register port (``reg_req``, ``reg_write``, ``reg_addr``,
``reg_wdata``, ``reg_ack``, ``reg_rdata``); ``request`` (level, to the core),
``request_write``, ``request_address``, ``request_wdata`` (holding registers,
no reset); ``acknowledge_async`` (from the core, through a ``sync_2ff``
inside ``reg_bridge``); ``read_data`` [31:0] (the core's holding register).

Wrappers
--------

.. table::

   ================  =======================================================================
   Module            Ports
   ================  =======================================================================
   ``sram_64x256``   ``clk``, ``scan_en``, ``chip_enable``, ``write_enable``,
                     ``address`` [5:0], ``write_data`` [255:0], ``read_data`` [255:0]
   ``sram_256x64``   ``clk``, ``scan_en``, ``chip_enable``, ``write_enable``,
                     ``address`` [7:0], ``write_data`` [63:0], ``read_data`` [63:0]
   ``clock_gate``    ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   ``sync_2ff``      ``clk``, ``rst_n``, ``d``, ``q`` (parameter ``WIDTH``)
   ``reset_sync``    ``clk``, ``rst_pin_n``, ``rst_n``
   ================  =======================================================================

An SRAM read gives its data after the edge that takes the address, and the
data is valid only in the cycle after a read. A write returns no defined read
data. ``chip_enable`` is forced low while ``scan_en`` is high.
