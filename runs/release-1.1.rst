Release 1.1 run
===============

Release 1.1 is commit ``ebd6c04``. This run built it from a fresh clone of
that commit, with ``build/`` linked to an empty folder and no earlier
results, by::

  make signoff THREADS=8 SIGNOFF_JOBS=7

on this machine (15 AMD EPYC cores, 48 GiB). It started at 10:29 UTC on
2026-12-24 and ended after 10,662 s (2 h 58 min) with "signoff: both levels
and every project check passed". A clean-clone CI (``.ci/run``, THREADS=6)
ran beside its first hour.

* ``signoff run signoff/tfe_pipe.toml -j 7 --release``: SIGNOFF PASS, 30
  checks passed, ``record`` 16 of 16: 50.945 mW, setup +0.26969 ns, hold
  +0.045424 ns.
* ``signoff run signoff/tfe.toml -j 7 --release``: SIGNOFF PASS, 32 checks
  passed, ``record`` 17 of 17: 245.13 mW, setup +0.187 ns, hold
  +0.066016 ns.
* Both final DEF files are byte for byte those of the working sign-off
  (record Working sign-off of release 1.1).

Not yet in this record: ``make handoff`` on this run, the power breakdown of
1.0 and 1.1 side by side, the project checks' figures, and the README's 1.1
results table.
