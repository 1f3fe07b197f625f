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

Release 1.1 is not built. It mends the five faults found in release 1.0
after its sign-off (design review rows 34 to 38) in the RTL of 655cd3a and
the constraints of 26202fc, and its layout is run r15 (runs/r15.rst),
built in the main checkout by ``make signoff JOBS=12`` under the default
``FLOW_VARIANT`` (base). Its views are then to be copied into ``handoff/``
and committed, and ``signoff run signoff/ddrc.toml -D variant=base_eco -j
12 --release`` run on that commit. Run r15 was built four times with the
same figures at every stage that more than one build reached; each build
was routed (0 violations), finished at -0.22 ns and extracted by
sign-off, and each ECO repaired to +0.201 ns setup and +0.023 ns hold
before routing and fell back to the whole detailed route of every net,
which reached 0 violations with its antenna rounds. On the fourth build,
whose ECO ran from its start in one session, the first slew round ran to
its end and the second stopped the stage with EST-0104 from the
parasitics estimator (design review row 41), so ``make signoff`` exits 2
in ``eco-route``. The ECO's later rounds, the views, ``make signoff``'s
later steps and the release run have not run, and ``handoff/`` still holds
release 1.0's views.

Run r13 (runs/r13.rst) was routed and finished, but its ECO stopped on
shorts with a return-buffer SRAM and then on overflow in the rows below
it, which the floorplan of 68e1845 mends; run r14 (runs/r14.rst), the
same RTL on that floorplan, had its ECO's whole detailed route at 103
violations when its session ended.

Run r12 (runs/r12.rst) was the layout of 26202fc's RTL, before the entry
age was widened. It was routed, and its ECO's whole route ended at 0
violations, but its slew rounds never ran to their end; it was set aside
when the RTL changed again.

``make signoff-function JOBS=2`` on 2c78d22 (lock, design, bench,
coverage and mutants) passed 5 of 5: bench 16 of 16 at seed 1, lines
99.69% and branches 94.97%, mutants 28 of 30 (2 proved equivalent) and
18 of 20. The survivors are listed in the README's known weaknesses.

On the RTL of 26202fc, ``make signoff-function JOBS=4`` on eabd2e3 (lock,
design, bench, coverage and mutants) passed 5 of 5: bench 16 of 16 at
seed 1, lines 99.69% and branches 94.97%, mutants 28 of 30 and 18 of 20.
The survivor in the new critical-requester logic (one age comparison
stuck at 1, for rank 1 writes) got a better test in ``test=starve``, a
phase with one bank per kind and requesters 0 to 7 in random order, and
the mutant check on that bench (ff0b422) caught 29 of 30 and 18 of 20.

Run r11 (runs/r11.rst) was the flow of release 1.1 on release 1.0's RTL.
Its ECO never gave a routed database: the attempts at ce2777c and
76109e7 stopped on a tie cell's padding (DPL-0033) and on guides that the
antenna repair marked congested (DRT-0352), and those at 411a050 and
98b1b6e were stopped by hand in slew rounds that did not converge. It was
set aside when the RTL changed.
