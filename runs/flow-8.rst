flow-8: the closure layout
==========================

flow-8 is the layout of commit b94beb7 (and of every later commit up to the
records): the rebase unit's held limits for planes 4 to 7 and the pointer
skid of the input stage, the retire fence, the macro spacing, the descriptor
pins beside the buffer with channels around it, the clock gates and SRAMs on
their region's tap, M5 straps every 2.7 um, the tree allowance before the
tree, and the ECO with ``scan_en`` held. Each change has its own record. The
whole sign-off ran on it as signoff-6 and recorded its figures in
``signoff.csv``::

    OPEN  slack   setup/func/SS: -0.01261 ns, u_rebase.product[153] to u_rebase.limited_second[49];
                  17 of 37194 endpoints miss, by 0.08497 ns in all
    PASS  ir      drop/VSS: 2.0616 % (at most 2.4), 14.4 mV at clkbuf_1_0__f__019382_ (405.324, 8.91)
    PASS  clocks  port_skew/func/SS/clk_core 0.014394 ns (at most 0.034482)
    SIGNOFF OPEN mcs (not signed off): 27 passed; open: slack

The run before it, signoff-5 on flow-7 (not recorded), was open on setup at
-22.5 ps on 26 endpoints (164 ps in all), with the drop at 2.395% and
otherwise the same checks passing but the record check, whose figures it did
not update.

.. table:: Sign-off figures, signoff-4 (flow-4) against signoff-6 (flow-8)

   =========================================  ===================  ===================
   Figure                                     signoff-4            signoff-6
   =========================================  ===================  ===================
   Setup, func SS                             -122.5 ps (975)      -12.6 ps (17)
   Setup TNS, func SS                         -41.5 ns             -0.085 ns
   Hold, worst                                +7.1 ps              +5.6 ps
   Clock skew, core domain (sign-off)         32.7 ps              45.4 ps
   Port registers from the mean, SS           14.2 ps              14.4 ps
   Mean insertion delay, SS                   420 ps               394 ps
   Static drop at the virus power             2.33%                2.06%
   Power, virus run at TT (estimate)          196.6 mW             196.0 mW
   Cells at synthesis / placed                91,553 / 122,035     92,411 / 116,489
   Utilization                                71.6%                70.9%
   Router markers (flow check)                448                  0
   Global-route overflow (edges)              1,161                76
   =========================================  ===================  ===================

The project's own skew check, which now counts the SRAM clock pins too, gave
43.5 ps at SS and 31.7 ps at FF on flow-8.
