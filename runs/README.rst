====
Runs
====

Each run below decided something in the flow or the design. Slack is setup at
SS with ideal clocks and estimated wires, after placement and repair, for
clk_core unless a record says otherwise. Hold, global-route overflow and DRC
are not measured before clock tree synthesis and routing.

The table lists the runs in the order they were made.

==========================  ==========  ================  ========  =========  =======  ========  =======  ===============
Run                         Level       Stage reached     WNS (ps)  TNS (ps)   Hold     Overflow  DRC      Cell area (um2)
==========================  ==========  ================  ========  =========  =======  ========  =======  ===============
`lane_place_1`_             harq_lane   placement         +40.2     0.0        not run  not run   not run  3,821.5
`top_place_1`_              harq_top    placement         -59.3     -4,887.8   not run  not run   not run  7,392.5
`top_global_place_1`_       harq_top    global placement  not read  not read   not run  not run   not run  7,796.8
`lane_place_2`_             harq_lane   placement         +40.9     0.0        not run  not run   not run  4,669.6
`top_place_2`_              harq_top    placement         +8.3      0.0        not run  not run   not run  7,472.2
==========================  ==========  ================  ========  =========  =======  ========  =======  ===============

.. _lane_place_1: lane_place_1.rst
.. _top_place_1: top_place_1.rst
.. _top_global_place_1: top_global_place_1.rst
.. _lane_place_2: lane_place_2.rst
.. _top_place_2: top_place_2.rst

The lane quantizer count was chosen from trial syntheses, recorded in
`lane_quantizers.rst <lane_quantizers.rst>`_.
