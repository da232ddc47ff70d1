ir-channels: static drop in the bank pin channels
=================================================

The drop maps of the virus run (``make picture-drop``, from the voltages that
sign-off's drop analysis writes for each rail) put every hot spot of VSS in
the pin channels between the queue banks (``doc/images/drop-vss-before.png``,
run signoff-5 on flow-7). The worst point was a gated clock tree's buffer of
die 2 in its second channel::

    pass drop/VSS: 2.3953 % (at most 2.4), 16.8 mV at clkbuf_1_0__f__019399_ (318.006, 8.37)
    pass drop/VDD: 1.8949 % (at most 2.4), 13.3 mV at clkbuf_0__019388_ (359.37, 50.22)

Under each spot lie the die queue's output stage registers (``g_slot``) and
the clock buffers of its gated trees, which placement puts beside the banks'
pins. The channels are 9.9 um wide. The banks take M1 to M4, and the core grid
leaves a 1 um halo around each macro, so with M5 straps every 5.4 um a channel
held one M5 strap of each rail, which every row of the channel reaches along
its thin M1 and M2 rails. In the open rows a rail has a strap of its rail
every 5.4 um.

The M5 pitch is now 2.7 um everywhere, as the rule of the grid script
(``PDN_M5_PITCH``); a channel holds two or three straps of each rail. The
straps take 8.8% of M5's tracks (1,186,061 to 1,081,375 in the global router's
count), where signals used 14% of them.

.. table:: Before (signoff-5, flow-7) and after (signoff-6, flow-8), virus run at TT (estimates)

   ==============================================  ===================  ===================
   Figure                                          Before               After
   ==============================================  ===================  ===================
   Worst drop, VSS                                 16.8 mV (2.395%)     14.4 mV (2.062%)
   Worst drop, VDD                                 13.3 mV (1.895%)     13.7 mV (1.962%)
   VSS, die 2 second channel (the old spot)        16.8 mV              12.2 mV
   VSS, die 0 first channel                        16.5 mV              13.2 mV
   VSS, die 3 second channel (the new worst)       15.9 mV              14.4 mV
   VSS, open rows west of the buffer               9.3 mV               8.2 mV
   Power                                           193.0 mW             196.0 mW
   Setup, func SS / TT / FF                        -22.5 / +101 / +144  -12.6 / +104 / +148
   Hold, func SS / TT / FF                         +11.0 / +9.7 / +1.6  +18.9 / +11.5 / +5.6
   Setup, shift SS / TT / FF                       +72.7 / +241 / +329  +77.7 / +242 / +331
   Hold, shift SS / TT / FF                        +11.0 / +9.7 / +1.6  +18.9 / +11.5 / +5.6
   Global-route overflow (edges, after repair)     120                  76
   ==============================================  ===================  ===================

Slack is in ps. The two layouts differ in placement as well, since the
routing of flow-7 and flow-8 came from separate runs. The margin at the
virus power is 0.34 points (2.06% against 2.4%), so the drop at 1.25 times
the virus power is about 2.58% against 3%. The worst points are still in the
channels, now beside the die 3 and die 0 clock buffers, and a next step would
be to keep the gated trees' buffers of the die queues out of the channels as
the SRAM buffers are. The VDD drop rose by 0.4 mV, within the change of
placement.
