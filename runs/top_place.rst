Top placement
=============

Three placements of the top were needed before its timing was in reach. All three use the
same outline, derived from the slice abstract (318.4 x 470.9 um in the last run), the four
slices at their plan places, and the keep-out.

Run 1 read -404 ps with a TNS of -577 ns. Three causes stood out in the paths:

- ``scan_en`` had a port delay of 300 ps against ``clk`` and another of 900 ps against
  ``hclk``. The second made every path from ``scan_en`` into a ``clk`` register a crossing
  from ``hclk``, held to the 741 ps bound with 900 ps already spent.
- The raw resets had port delays as well as their bound of 741 ps, so the 900 ps of
  ``hresetn`` went into the bound too (-361 ps at ``u_ahb.u_hclk_reset.meta``).
- ``hwdata`` to ``hreadyout`` and ``hresp`` is combinational, and with 900 ps on each side
  only 178 ps remain. The AHB cells were spread over the spine, 150 to 200 um from their pins.

The fix was to drop the ``hclk`` delay on ``scan_en``, to give the resets no port delay (their
bound alone now holds them), and to give the AHB block a region next to its pins.

Run 2 read -280.5 ps. The regions had been made inclusive and the placer did not keep the
cells in them, so ``hreadyout`` still missed by 280 ps. ``scan_en`` to ``u_slice0`` missed by
199 ps, because the slice had taken 400 ps of the cycle for its own ``scan_en`` tree and the
path across the top had 30 fF segments without buffers.

Run 3 made the regions exclusive (the AHB block in the west 60 um of the strip, the
water-filling unit east of the keep-out), limited unbuffered wires to 80 um in repair, and
split the ``scan_en`` budget so the slice keeps 369 ps for its tree and the top 300 ps.

.. code-block:: text

   worst slack max -8.6
   tns max -18.5
   worst slack min 35.3

   u_waterfill.term_over$_SDFFE_PP0P_/D  688.33  696.97  -8.64 (VIOLATED)
   u_slice1/scan_en (fre_slice)          407.86  414.63  -6.77 (VIOLATED)
   u_slice0/scan_en (fre_slice)          409.98  411.59  -1.61 (VIOLATED)
   hreadyout (output)                   1078.00 1078.69  -0.69 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - WNS (ps)
     - -404.0
     - -280.5
     - -8.6
   * - TNS (ps)
     - -576,931
     - -1,029
     - -18.5
   * - Hold, ideal clocks (ps)
     - +32.3
     - +31.4
     - +35.3

The slack of the top rests on the slice's timing view written from its placed database, with
ideal clocks, so every figure across the slice boundary is an estimate until the slice has
its clock tree. The RTL of the water-filling unit changed between run 1 and run 3.

After run 3 the stitching also joins each slice's ten chain outputs to the top's
``scan_out[0]`` to ``scan_out[39]``, which the RTL leaves tied low, and the floorplan check now
traces all 46 chains.

Open: the ``hwdata`` to ``hreadyout`` path keeps almost no margin whatever the placement, and
the clock tree, flat timing and routing are not run.
