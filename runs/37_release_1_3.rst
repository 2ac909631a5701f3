Release 1.3
===========

Run 37 is the run of release 1.3: one ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a
fresh clone of commit 0e96c0f, with an empty build folder and an empty home folder, from
04:59:30 to 06:26:18 UTC (1 h 27 min). Nothing was stopped or continued. Sign-off ended
with::

   SIGNOFF PASS oregano_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The make target itself exits with an error, since the project's own rules report fails on
its trunk class (section Project's own checks). The release run follows below.
