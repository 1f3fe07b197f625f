First placement and the queue depth
===================================

Run base placed the first complete RTL (commit 3f5ea1c, ``QUEUE_DEPTH`` 4)
on the planned floorplan. It synthesized to 60,280 cells and placed 67,882
cells beside 51,749 tap cells, against a planned 37,000 placed instances.
Setup missed by 5.09 ns at ss, and every one of about 130 failing endpoints
was in the write buffer's free-slot search:

.. code-block:: text

   slow -5.091 ns, depth 131: ctl_clk -> u_write_buffer/free_q[11]$_DFF_PN1_/D
   u_write_buffer/next_slot_q[0]$_DFFE_PN0P_/D   11.80   16.61   -4.81 (VIOLATED)
   u_sequencer/candidate[8]$_DFF_PN0_/D          11.74   11.81   -0.07 (VIOLATED)

The search was a loop written as a priority chain. Synthesis maps without ABC
(``-noabc``, chosen for adders), so the chain stayed 128 cells deep. We wrote
it as a seven-level tree of pairwise choices (commit 210b0d7). The bench passed
all eleven runs after the change.

Two runs then compared the candidates for the instance count on the same RTL
(commit 06cdac9):

* qd2: ``QUEUE_DEPTH`` 2 with the flow's synthesis settings. 49,109
  synthesized cells, 54,904 placed.
* qd4abc: ``QUEUE_DEPTH`` 4 with ABC mapping. 56,288 synthesized cells,
  63,727 placed, and a worse slack.

ABC mapping removed only 7% of the cells, so the synthesis settings stay. The
intake's hazard masks grow with the square of the entry count, which makes a
depth step cost about 6,500 placed cells rather than the planned 2,200. We set
``QUEUE_DEPTH`` to 2, the legal depth nearest the planned size, and corrected
the planned size in the specification. The bench passes at depth 2 with
``round_cycles`` 20 and ``read_latency_max`` 53.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Synthesized cells
     - Placed cells
     - WNS at ss (ns)
   * - base
     - 4
     - 60,280
     - 67,882
     - -5.091
   * - qd2
     - 2
     - 49,109
     - 54,904
     - -0.279
   * - qd4abc
     - 4 (ABC)
     - 56,288
     - 63,727
     - -0.606

The remaining misses in qd2 all start at ``scan_en`` and end on clock-gate
test enables (``SCE``). The flow's constraints leave ``scan_en`` free and time
it against the 12.5 ns functional clock, so that shift paths get hold repair.
Sign-off holds ``scan_en`` at 0 in the functional mode and times it at 50 ns
in the shift mode, where these paths have a wide margin. With ``scan_en`` and
``scan_mode`` held at 0, the worst functional path of qd2 at ss is
``req_id`` to ``u_intake/req_ready`` with +0.68 ns (ideal clocks, placement
parasitics). This was read with our own OpenSTA script on the placed
database. It was not run through sign-off.
