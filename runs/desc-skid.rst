desc-skid: descriptor inputs into register-selected entries
===========================================================

The descriptor inputs arrive 280 ps into the 690 ps cycle. The skid held a
head and a tail beat, and each loaded under selects made from the pops, which
depend on downstream ready and on the decode of the head beat. In the flow's
extraction of build ``base`` (commit 257607e)::

    u_desc_input.tail_data[125]  from desc_valid  slack -81.3 ps
        clock -51.4, logic 116.1, buffers 207.4, wires 44.1 ps
    u_desc_input.head_data[332]  from desc_valid  slack -50.0 ps

``desc_valid`` fanned out to about 1,000 data registers through the load
selects, and its buffer tree took 207 ps. The skid now writes its two entries
in turn at a write pointer and reads them at a read pointer. The open entry
loads the pins in every cycle while the skid has room, so its data registers
see no port term in their select, and ``desc_valid`` reaches only six control
registers. The data selects use their own copy of the read pointer.

The descriptor pins stood in a 250 um span centred on the north edge, and
about 130 of them lay over the descriptor buffer macros, whose skid registers
could only sit beside or under the macros. In flow-5 the entry registers lay
a median 31 um from their pins, and up to 76 um for the bits over the macros
(registers at y 36 to 40 um, under the buffer). The pins now stand on either
side of the buffer, none over it (see ``congestion``), from flow-6 on. In
flow-7 the entry registers lay a median 17 um from their pins (90% within
70 um), but a few lay across the buffer from their pin, up to 110 um away
(bit 203, pin at x 162 um, register at x 258 um), pulled by the rebase unit's
draw header. The input paths still meet with 9 ps to spare there.

.. table:: Setup in func at SS on the flow's extraction after the ECO (ps)

   ==================================  ============  ============  ============
   Class                               base          flow-5        flow-7
   ==================================  ============  ============  ============
   Descriptor inputs, worst            -81.3         +7.2
   Skid into the descriptor buffer     +32.0         +33.2
   Skid into the rebase draw header    +47.5         +47.4
   ==================================  ============  ============  ============

Synthesis reported the path from the input stage into the rebase unit's
draw-header enables at -74.9 ps, through an enable tree of 259 loads. After
placement and repair that path has 47 ps to spare.
