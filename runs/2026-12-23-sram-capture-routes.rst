SRAM read capture routes fixed before routing
=============================================

On the layout of bf5e0ef the read capture check failed one or two of the 72
bits on every seed, at most 2.173 ns against 2.06 ns, although every capture
register sat beside its pad. The late bit moved from seed to seed. nextpnr
has no timing constraint on a route that starts at an input pad, so these
nets carry no criticality and the router bends them round congestion at
98.6% fill. The placement alone could not fix that, because the route was
still the router's choice.

Fix (commits 3e79873 and 55a44af):

- ``constraints/capture_place.py`` searches the routing graph from each pad
  (fastest route by pip delay, within 1.0 ns) before placement and fixes
  the capture register to the free flip-flop whose route comes nearest the
  middle of the route window, 0.744 ns.
- ``constraints/capture_route.py``, a new pre-route script, binds that same
  route with locked strength before the router starts. Both scripts take the
  pads in name order and skip the wires of earlier capture routes, so the
  route found before placement is the one bound.
- ``flow/capture_check.py`` also fails a capture net with a route wire below
  locked strength, and ``make capture-test`` places and routes both SRAM pin
  sets alone in CI with the same scripts and check (3.5 minutes).

Test build
----------

``tb/capture/capture_top.sv`` (both pin sets of ``sram_io`` with the
receiver's pins and PLL0's two SRAM clocks) gave, with both scripts::

    sram_a_dq      36   1.575   1.634  inside, routes fixed
    sram_b_dq      36   1.562   1.638  inside, routes fixed
    0 read data bit(s) outside the capture window or off a fixed route

Routed without the pre-route script, the same design had every bit inside
the window, since nothing else competes for the wires, and the new check
failed all 72 bits::

    sram_b_dq[35] 1.579 to 1.629 ns u_sram_b.u_io.g_dq[35].u_pad -> u_sram_b.u_io.capture_TRELLIS_FF_Q 7 of 7 route wires not locked
    72 read data bit(s) outside the capture window or off a fixed route

Whole design
------------

``make synth`` and ``make pnr-seeds PNR_JOBS=4`` at commit 3e79873. Its RTL is
that of 5c2dfdf, so the netlist is the one placed for bf5e0ef and only the
capture placement and routes differ. Placement and routing took about 48
minutes a seed (router 976 to 1,257 s). The check of 55a44af was run on the
routed results afterwards, and all four seeds give the same 72 routes and
the test build's figures:

.. list-table::
   :header-rows: 1

   * - Read capture
     - bf5e0ef, seeds 1 to 4
     - 3e79873, every seed
   * - p, SRAM A (ns)
     - 1.227 to 2.074
     - 1.575 to 1.634
   * - p, SRAM B (ns)
     - 1.227 to 2.173
     - 1.562 to 1.638
   * - bits outside 1.13 to 2.06 ns
     - 1, 1, 1, 2
     - 0
   * - ``sram_rd_clk`` to ``mem_clk`` (ns, limit 4.2)
     - 1.66 to 2.04
     - 1.42, 1.71, 1.92, 1.57

The registers now sit two to seven tiles in from their pads, which leaves
0.43 ns of the window at the lower end and 0.42 ns at the upper end. The clocks of the whole design, against
the same netlist on the layout of bf5e0ef:

.. list-table::
   :header-rows: 1

   * - Clock (MHz)
     - Target
     - 3e79873, seeds 1 to 4
     - bf5e0ef, seeds 1 to 4
   * - ``dec_clk``
     - 93.75
     - 98.6, 86.6, 96.6, 105.9
     - 97.2, 78.2, 93.0, 101.0
   * - ``mem_clk``
     - 150
     - 121.8, 121.5, 131.8, 125.2
     - 120.8, 111.2, 124.6, 135.9
   * - ``rgmii_a_rxc``
     - 125
     - 118.2, 103.9, 101.0, 96.3
     - 104.1, 99.3, 97.0, 99.0
   * - ``rgmii_b_rxc``
     - 125
     - 129.5, 145.5, 143.4, 155.9
     - met on every seed
   * - ``tx_clk``
     - 125
     - 168.7, 176.5, 178.3, 153.9
     - met on every seed
   * - ``pix_clk``
     - 78.125
     - 119.0, 122.3, 136.8, 128.3
     - met on every seed

No seed had a hold violation, and every crossing was synchronized and within
its bound. ``mem_clk`` and ``rgmii_a_rxc`` still miss on every seed and
``dec_clk`` on seed 2, so no bitstream was packed. The clock changes are
seed noise of the same netlist, not an effect of the capture routes. This
run did not include the faster ``path_merge``; the release run that does is
recorded separately.

Script faults and their fix
---------------------------

``make capture-scripts-test`` (11 cases, written from the specification's
rules) failed 4 cases on the scripts of 2ac281b:

- 59 of 72 nets were routed 0.006 to 0.016 ns above the delay that
  ``capture_route.py`` printed, because nextpnr adds the fanout delay of a
  pip once it is bound. The script now prints the bound delay beside the
  searched one.
- With flip-flops near a group of pads already bound, ``capture_place.py``
  fixed capture registers onto them and nextpnr aborted in the placer.
- With that skipped, registers of different control sets shared a logic
  tile with other registers, and nextpnr failed its post-placement validity
  check, because it takes one clock and one set-reset net per tile. The
  script now leaves alone every tile that holds a placed or fixed cell and
  groups capture registers per tile by their control nets and settings.

On commit 3e0289f all 11 cases pass (497 s). In the receiver no other cell is
placed before these scripts run and all 72 capture registers share one
control set, so the fix does not change the result: the capture bels and
pips of the test's seed 1 layout are identical to those of seeds 1 and 3 of
the place and route of 2ac281b (all 72 nets compared).
