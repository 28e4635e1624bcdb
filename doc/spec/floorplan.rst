Floorplan
---------

We place the whole design with nextpnr's static placer and router2 (``syn/pnr.sh``), and ``syn/floorplan.py`` runs before placement. It gives each channel one rectangular region, channel 0 the left half of the die and channel 1 the right half, so that each channel's arbiter, decoder, flattener, packer and egress link lie beside the bank of its link (bank 6 for link 0, bank 3 for link 1). Every cell whose name starts with ``channels[0].`` or ``channels[1].`` is constrained to its region, except I/O cells, their I/O logic and the clock buffers, which the pin constraints place.

The same script binds line 3's receive clock buffer to TDCC8 and locks its route from the E13 pad, nine pips, before placement, because the chip database gives that pad no wire into its dedicated clock input. Every seed then has the same clock delay for line 3, and the receive budget's Line 3 section derives its DELAYG setting from it. The script stops the run if the site is taken or the route does not join up.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Cells
   * - channel0
     - 2 to 62
     - 2 to 93
     - ``channels[0].*``
   * - channel1
     - 64 to 124
     - 2 to 93
     - ``channels[1].*``

The feed lines, the management port, the control block and the clock and reset cells have no region. In runs 8, 10 and 12 the placer put the feed lines along the top edge beside banks 0 and 1 and the control block at the top centre, with the management port's receive logic on the left edge beside bank 7.

The floorplan was chosen from routed runs of the whole design (runs/full). Narrower channel regions (run 3) made routing diverge, and a region of its own for each flattener, centred in its channel (run 7), slowed the core clock and pushed the feed lines' receive logic away from its pins. With the half-die regions every clock met on four seeds in run 7. The placement picture of the last run is ``runs/full/placement.png``, drawn by ``tools/draw_placement.py`` from the routed netlist.

The release flow runs ``make pnr-seeds``, which places and routes seeds 1 to 4 side by side. Seed 2 is the committed seed (``SEED`` in the Makefile) and gives the bitstream. It was seed 1 until run 8, where seed 1 missed the management receive clock by 5 MHz through the reach of that domain's reset synchronizer, while seeds 2 to 4 met every clock. The management port now takes a local copy of that reset. In run 10 seeds 1, 2 and 4 met every clock and seed 3 missed the core clock by 0.9 MHz in a walker. In run 12, the release run, seeds 2, 3 and 4 met every clock and seed 1 missed the core clock by 0.2 MHz in a walker. No run uses an allow-fail or allow-unconstrained option, and every clock is constrained from the LPF.
