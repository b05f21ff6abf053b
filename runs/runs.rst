Runs
====

Each row is one run of the flow on the full design. Setup figures are at the
slow corner (1.08 V, 125 C) in functional mode with 5% OCV and 3% clock
uncertainty, hold figures at the fast corner, both from the flow's own timing
after the stage named. Records of the runs that decided something are the
other files of this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first synthesis, LANES 4
     - f5449d0 to 4b415aa
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 772,671 before scan
   * - placement, LANES 3, 36 chains
     - 33c94ae
     - detailed placement
     - -0.164
     - -7.127
     - -0.199 (no clock tree)
     - \-
     - \-
     - 942,844
   * - clock tree, trunk buffers at the muxes, clocks on Metal4 and Metal5
     - 09b6077
     - clock tree, setup and hold repair
     - -0.006
     - -0.006
     - 0.049
     - \-
     - \-
     - 960,756
   * - global route as found, plus SRAM antenna diodes
     - e02fee7
     - global route repair, stopped on one overflowed gcell
     - -0.457
     - -31.3
     - \-
     - 1
     - \-
     - \-
   * - global route, ripple carries
     - e02fee7 and the stage's later fixes
     - global route
     - -0.556
     - -49.8
     - 0.031
     - 0
     - \-
     - 974,492
   * - global route, Han-Carlson carries
     - e644606
     - global route
     - -0.057
     - -0.651
     - 0.050
     - 0
     - \-
     - 972,729
   * - whole sign-off run
     - 3a7c121
     - GDS, sign-off
     - +0.092
     - 0
     - -0.024
     - 0
     - see runs/signoff_first.rst
     - 972,821
   * - whole sign-off run, hold margin 0.2 ns at global route
     - 6ab0827
     - GDS, sign-off
     - -0.382
     - -0.613
     - +0.003
     - 0
     - 0
     - 978,292
   * - routed database of the current flow, sign-off's timing
     - 706d698
     - GDS, sign-off timing and electrical only
     - -0.549
     - -1.11
     - +0.013
     - 0
     - 0
     - 978,979
   * - post-route ECO, two rounds, new nets without a wire estimate (runs/post_route_eco.rst)
     - 323b265
     - GDS, sign-off timing and electrical only
     - +0.142
     - 0
     - +0.059
     - 0
     - 0
     - 980,360
   * - make signoff from a clean checkout, two ECO rounds with wire estimates (runs/signoff_clean.rst)
     - 89f7e19
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.168
     - 0
     - +0.060
     - 0
     - 0
     - 980,723
