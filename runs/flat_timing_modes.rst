Flat timing in every mode
=========================

Flat timing used to read only the flow's functional constraints, with ``test_mode`` free, so
the scan shift mode at 100 MHz was never timed across the hierarchy. ``make flat-timing`` now
runs one session a mode and corner, six in all, each with the slice's netlist linked into the
four copies and sign-off's SPEF of both levels:

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - What it adds
   * - ``func``
     - ``fre_top_func_case.sdc``, as sign-off's ``func`` mode
     - the system's timing, with ``test_mode`` tied low
   * - ``shift``
     - ``fre_top_shift.sdc``
     - both clocks at 10 ns, ``scan_en`` and ``test_mode`` high, the reset bypass
   * - ``func_flow``
     - ``fre_top_func.sdc``, as the flow reads it
     - the paths from ``test_mode`` itself

Does the flow's set add anything?
---------------------------------

On the ``2163baf`` inputs, and again on ``45215c0``, we dumped the worst path to every endpoint
in every path group, setup and hold, in each of the three sessions at SS, and the endpoints
reached from ``rst_n``, ``hresetn``, ``test_mode`` and ``scan_en``. Every endpoint and group of
the ``func_flow`` session (173,889 setup and 115,328 hold path ends) is also timed in ``func``
or ``shift``. The reset bypass is timed in ``shift`` too: ``rst_n`` reaches the same 2,511
endpoints and ``hresetn`` the same 448, with slacks at most 3.3 ps apart (``func_flow`` the
lower, worst +147.8 ps against +148.4 ps). What only ``func_flow`` times are the paths from
``test_mode`` to 2,946 endpoints under the 5,000 ps bound of the test pins (worst +3,955.2 ps),
because the two sign-off modes hold ``test_mode`` constant. So the flow's set stays, as the
third row.

Unannotated nets
----------------

The summary looked for a message that the timer never prints, so its count of nets without
parasitics read 0 whatever the session found. The timer's report lists 141 drivers without
parasitics at ``2163baf`` (125 at ``45215c0``), and none of them has a load: unread input
ports (``htrans[0]`` and ``hwdata[31:25]``) and spare outputs of adder cells (``CON``,
``SN``). Each session now finds the net of every such driver and counts those with a load,
which fail the check, apart from those without one, which are shown only.

Results
-------

Both inputs are sign-off's netlists and extraction: the clean ``make signoff`` at ``2163baf``
(whose layouts equal those of ``0af3410``) and the first sign-off pass at ``45215c0``. The six
sessions took 77 to 81 s in all on four threads.

.. list-table::
   :header-rows: 1

   * - Build
     - Mode
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``2163baf``
     - ``func``
     - +12.1
     - +78.9
     - +17.8
     - +6.3
   * -
     - ``shift``
     - +148.4
     - +346.0
     - +17.8
     - +6.3
   * -
     - ``func_flow``
     - +12.1
     - +78.9
     - +17.8
     - +6.3
   * - ``45215c0``
     - ``func``
     - +7.8
     - +76.8
     - +17.8
     - +6.3
   * -
     - ``shift``
     - +116.6
     - +338.0
     - +17.8
     - +6.3
   * -
     - ``func_flow``
     - +7.8
     - +76.8
     - +17.8
     - +6.3

Every TNS is 0, and no loaded net lacks parasitics. The worst setup path of ``func`` is
``hwdata[11]`` to ``hresp`` in the AHB data phase. In ``shift`` it is ``rst_n`` through the
reset bypass into the spine (``g_port[0].u_stage.slice_par_fair_rate[8]``) under the 741 ps
bound of the raw resets, since every register path has most of 10 ns. Hold is the same in all
three, inside the slice (``u_hist`` bin 2 count into bin 7 at FF).

.. code-block:: text

   mode       corner  clocks       setup WNS  setup TNS  hold WNS  hold TNS  no RC  unloaded
   func       SS      propagated        12.1        0.0      17.8       0.0      0       141
   func       FF      propagated        78.9        0.0       6.3       0.0      0       141
   shift      SS      propagated       148.4        0.0      17.8       0.0      0       141
   shift      FF      propagated       346.0        0.0       6.3       0.0      0       141
   func_flow  SS      propagated        12.1        0.0      17.8       0.0      0       141
   func_flow  FF      propagated        78.9        0.0       6.3       0.0      0       141
   flat-timing: PASS: sign-off extraction of both levels

``make flat-timing-cases`` fails, as it must, on a missing SPEF, a session cut short, a figures
line that does not parse, a loaded net without parasitics, a hold miss of 6.3 ps in ``func``, a
setup miss of 3.1 ps in ``shift`` and a set of logs without the ``shift`` mode, and passes a
good set.

Not run: ``make flat-timing-estimate`` was run once, on the final databases of ``45215c0``,
to see that its three modes run. As before with placement estimates, it misses setup at SS in
``func`` and ``func_flow`` (-42.3 ps), so it decides nothing.
