Timing models against flat timing, release 1.0 layouts
======================================================

Run m1 compared the top's Liberty model with flat timing on the release 1.0 layouts (commit
a83b0b8, the build of run r1), with the scripts of this record's commit. It ran ``make
handoff`` and ``make handoff-cases`` on a copy of that build with 3 threads, and ``make
port-trace PORT=p0_desc_valid`` at SS and FF against sign-off's reports of run r1.

The check had compared the ``func`` mode at SS and FF within 10 ps either way. It now compares
the ``func`` and ``shift`` modes and the flow's functional constraints (the only set that times
``test_mode``) at SS, FF and TT, and fails where the model reads better than flat timing by more
than 1 ps, unless the port has a margin in ``doc/model_margins.csv``. Pessimism passes.

Release 1.0's own models failed the new check on 1,425 data-port comparisons and on four
``hresetn`` rows. The worst were these:

.. list-table::
   :header-rows: 1

   * - Port and check
     - Model better than flat (ps)
   * - ``scan_in[1]`` hold, SS
     - 8.3
   * - ``p3_desc_data[26]`` hold, SS
     - 6.4
   * - ``hwdata[0]``, hold
     - 2.7
   * - ``hrdata[14]`` hold, FF
     - 2.2
   * - ``haddr`` setup, FF
     - 1.5

The cause is the lumped input capacitance. The writer gives each input one capacitance for its
wire and pins (22.2 fF on ``scan_in[1]``) and its arcs already hold the delay along that wire, so
the ``BUFx4`` driver reads 32.4 ps into the lump at SS against 21.8 ps into the routed wire. With
an ideal input ramp on both sides hold agreed to 0.01 ps. The views stage now sets the early end
of each input's capacitance range to its pins alone (0.46 fF on ``scan_in[1]``). After that, no
data, AHB-Lite or scan port read better than flat timing by more than 0.05 ps in any set at any
corner, and the worst pessimism was -31.7 ps on ``scan_in[1]`` hold at SS.

The reset and test pins are bounded by ``set_max_delay -ignore_clock_latency`` alone. The model
holds the clock insertion at each endpoint in its setup arc, so it reads better there in every
set (``scan_en`` 145 ps, ``test_mode`` 321 ps, ``rst_n`` 217 ps, ``hresetn`` 56 ps at SS). These
are the margins listed for the chip, each the measured figure rounded up.

``p0_desc_valid`` reads +37.2 ps at SS as sign-off reads it and +17.0 ps flat. Only the launch
differs: flat timing picks the reference register of the input delay among the slices'
registers too, which are clocked later, and starts 20.2 ps later. Sign-off's pick is the one the
hand-off constraints share, so +37.2 ps is the chip's margin on that path.

``make handoff`` passed (ABSTRACT PASS, MODEL PORTS PASS) in 1 min 55 s and ``make
handoff-cases`` in 24 s, each bad case refused or passed as intended. Not checked: the model's
setup on long input wires with a very strong chip driver, which reads up to 8.9 ps better than
flat with an ideal source at 160 ps of slew, and port-to-port paths in ``make port-trace``, where
the router takes the output delay's reference at its early arrival.
