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
