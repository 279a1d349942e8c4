Hand-off views
==============

``make handoff`` was first run in a work clone of ``4e75432`` with the hand-off
scripts, after ``make all`` (786 s on three CPUs), and then in the project's
checkout after each change below. It takes 79 s after ``make all`` and writes
both levels' views into ``build/handoff`` with a manifest.

Two faults showed on the way. The same layouts built twice gave GDS files of
the same size but different SHA-256, because the GDS writer stamps the time of
writing, so a manifest could never be repeated. The GDS is now written without
time stamps, and two builds of the slice's GDS gave the same hash
(``f3c583e5...``). The writer's LEF abstract also obstructed M1 to M7 over the
whole die, the process monitor keep-out included, which would close it to the
chip's router. The abstract now goes around the final DEF's routing blockages,
and the abstract check fails on an obstruction inside them.

.. code-block:: text

   abstract: keep-out open on M1 M2 M3 M4 M5 M6 M7
   ABSTRACT PASS
   MODEL PORTS PASS
   handoff-cases: abstract keepout_closed refused: FAIL: an obstruction on M3 closes the keep-out at (162.648, 0.0, 202.648, 40.0)

The top's Liberty against flat timing at its ports, ``func`` mode, worst
difference of model slack less flat slack over the judged ports:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Tolerance (ps)
   * - SS
     - -7.9 (``scan_in[1]``)
     - +8.3 (``scan_in[1]``)
     - 10
   * - FF
     - -6.5 (``scan_in[1]``)
     - +4.9 (``scan_in[1]``)
     - 10

The reset and test pins (``set_max_delay`` bounds) and the clock pins are not
judged, and the TT model and the ``shift`` mode were not compared. The last
run, on ``96f8738``, gave the manifest that the integration notes list, with
all eleven bad cases refused.
