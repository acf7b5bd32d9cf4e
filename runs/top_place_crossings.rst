Top placement and the crossing bounds
=====================================

The first placement of ``lepus_rdp`` (partition views from its own first
placement, RTL of the working tree before commit cf585bf) stopped at global
placement with the constraints as first written:

::

   FLOW ERROR: 2 unconstrained endpoints
     u_dfi_reset.u_sync ... /D
     u_apb_reset.u_sync ... /D

Both reset pins had a ``set_max_delay`` but no input delay, so the timer had
no launching clock and left the synchronizers' first stages unconstrained. The
timer's own setup check reported the same two pins. Each reset pin now has a
zero input delay on its own clock, and the bound is unchanged.

With that change in a copy of the constraints the top placed, and missed setup
on 8 endpoints:

.. list-table::
   :header-rows: 1

   * - group
     - WNS (ps)
     - TNS (ps)
   * - clk_dfi
     - +42.4
     - 0
   * - clk_apb
     - +3,280
     - 0
   * - crossings
     - -159.4
     - -497

The worst path ran from ``subch[0].u_handshake.held_rdata[14]`` to
``u_apb_if.apb_prdata[14]``, about 850 um of repeaters along the band, under a
bound of one ``clk_dfi`` period for every crossing. That bound is right into
``clk_dfi`` but not out of it. The APB interface takes the held answer one
``clk_apb`` edge after its first synchronizer stage can see the acknowledge,
so the answer has a ``clk_apb`` period. The bound from ``clk_dfi`` to
``clk_apb`` is now 10 ns, and the answer crosses the band as the 10 ns APB
segment of the plan. The rerun is recorded in the run table.
