Release 1.0
===========

Release 1.0 is commit 0c3d5d5, the design of run final_eco. The release
bars were run on that commit, in the fresh clone that had built run final
and run final_eco with ``make signoff`` (``make views`` inside it):

::

  signoff run signoff/ddrc.toml -D variant=final_eco -j 12 --release

It took 28 minutes and gave:

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ddrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed. Four had nothing to judge: no view is listed for
``rebuilt``, the configuration freezes nothing, the block holds no
hardened block, and the project lists no fault of its own. The record
check found the run's figures within 2% of runs/signoff.csv, which the
recorded run of 9c3d94c wrote.

Between 7239d8a, where ``make signoff`` built run final_eco, and 0c3d5d5,
only the pending file, the records and the documents changed, so every
flow stage of the release hashes equal to that build.

Open at the release
-------------------

Two of our own checks outside the sign-off command fail on run final_eco
and keep their rows in ``signoff/pending``:

* the clock routing report, 487 of 857 nets above the leaf buffers with
  met1 or met2 pieces longer than the 2.86 um pin stub (6.80 mm of
  127.9 mm, longest 51.8 um), missed in three attempts, because the
  detailed router has no layer range per net;
* the outline check, 48.2% placed utilisation against 45 +- 2%, on the
  outline fixed at RTL freeze.

Rebuilding release 1.0
----------------------

Run final_eco's ECO read sign-off's parasitics of run final from
build/signoff-record, a whole sign-off run of run final made by hand
outside the Makefile. No target of 0c3d5d5 makes that folder, and without
it the ECO extracts with the platform's rules. A clean checkout of 7ca7ba6
(the same flow and ECO scripts) was built that way:

::

  make finish FLOW_VARIANT=final JOBS=8
  make signoff FLOW_VARIANT=final JOBS=12

The ECO logged "sign-off has not extracted this database, so the
platform's rules are used", and its own judgement after routing logged 46
slew misses over 0.60 ns but went on. The closing count was "8 passed, 2
failed". Sign-off gave SIGNOFF FAIL on electrical, with 11 pins over
0.75 ns at ss in both modes (worst 1.077 ns at place16284/A and
ANTENNA_671/DIODE). The flow checks failed on the clock routing report (488
nets) and the outline check. Setup was +0.481 ns, hold +0.046 ns and power
148.8 mW, and the views and their checks passed. That build's logs are not
kept here.

These commands rebuild release 1.0 from 0c3d5d5, with build/ an empty
folder. At that commit the flow's thread count is JOBS, and the routes
repeat only at the same count, so run final's stages must run at 8 threads
and the ECO at 12:

::

  git checkout 0c3d5d5
  make finish FLOW_VARIANT=final JOBS=8
  signoff run signoff/ddrc.toml -D variant=final -j 12 --only parasitics --out build/signoff-record
  make signoff FLOW_VARIANT=final JOBS=12 ECO_SIGNOFF=build/signoff-record
  signoff run signoff/ddrc.toml -D variant=final_eco -j 12 --release

The extraction alone gives the same parasitics as the whole sign-off run
that release 1.0's ECO read: on run final's database at 0c3d5d5's
configuration, ``signoff run ... --only parasitics`` wrote three SPEF files
that differ from build/signoff-record's only in their date line (a scratch
run made for this note; the whole rebuild above has not been run). Later
commits make the extraction a target of their own (``make
signoff-extract``), which the ECO stage calls.

Release 1.1
===========

Release 1.1 is not built. Its flow from placement is run r11's
(runs/r11.rst), and its ECO has not yet given a routed database. The
attempt at ce2777c stopped in its first slew round on a tie cell's
padding (DPL-0033), and the attempt at 76109e7 when the antenna repair
had marked its guides congested (DRT-0352). The attempts at 411a050 and
98b1b6e ran through those points, and both were stopped by hand in their
slew rounds, which were not converging (at 98b1b6e, 38 nets over the
target in the fifth judgement, with setup down to +0.092 ns on the
ECO's extraction). 85eb352 and 2d048bc change the rounds, without a run
through a round on the block yet. No ``make signoff``, views or
``signoff run --release`` ran for release 1.1, and ``handoff/`` still
holds release 1.0's views.

A fresh clone at another path than the checkout that built run r11 began
synthesis again, because the synthesis stage hashes the RTL file list with
its absolute path (README, known weaknesses). Every other stage of run
r11, from the kit to the finished routing stage, hashed equal at ce2777c
and at 76109e7, 411a050, 98b1b6e and 2d048bc in the main checkout
(``make eco`` kept each of them), so ``make signoff FLOW_VARIANT=r11
JOBS=12`` there starts at the ECO.
