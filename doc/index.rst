Sardonyx-FRE
============

Sardonyx-FRE is the per-flow rate estimator of a traffic manager with four
800GbE ports. These documents describe it.

* Sardonyx-FRE specification: the function, the bit-exact arithmetic, the
  sizes and the margins.
* Interface: the ports, the register map, the handshakes and what each reset
  does.
* Lane pipeline: the stage offsets of a lane, forwarding and the ager.
* Top datapath: the spine, the epoch scheduler and the water-filling unit.
* Clock-domain crossings: the handshakes between ``clk`` and ``hclk`` and
  their resets.
* Floorplan and clocking: the die, the slices, the SRAM channels, the power
  grid, the clock trees and the figures fixed at RTL freeze.
* Slice pin order: every slice pin from north to south, generated from the
  slice abstract.
* Design review: the faults found in the plan, their fixes and the tests that
  cover them.
* Integration notes: the outline, pins, supplies, keep-out, clocks, port
  timing, resets, scan and hand-off views, for the engineer who places the
  block.
