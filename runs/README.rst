Runs
====

``runs.csv`` holds one row for each run that decided something, failed ones
too. Each such run has a short record here, named after its row, or is
described in the record of the change that it judged (the closure layouts
flow-5 to flow-7 in ``rebase-sets``, ``congestion`` and ``clock-regions``,
the sign-off runs in ``flow-8``, the runs from held-1 to release-1.0
in ``held-limits``, m6-trial, grade-ovf-1 and grade-ovf-2 in ``congestion``, virus-power-2,
signoff-9 and release-1.1 in ``virus-power``, flow-11 to release-1.2 in
``spare-base``, eco-1, eco-signoff-1, signoff-12, eco-signoff-2 and
release-1.3 in ``eco-1``, and grade-0 to release-1.4, signoff-14, eco-signoff-3, grade-signoff-3 and grade-tiles-2 in ``grade-1``). The record
``build-stamps`` holds a check of the flow, not a run. Runs fast-b-diagnosis and
simulators have records of their own names, and fb1 to fb6, recover,
t-ecosynth, signoff-15, eco-signoff-4, grade-frozen-1, fast-b-signoff-1,
fast-b-tiles-1, ci-543e049, ci-c9120e6 and release-1.5 are in
``fast-b-1``, and the runs from reset-eco-try-1 on in ``reset-eco-1``. Figures come
from the run named in the row, at the commit it names.

Columns: run, date, commit, stage reached, WNS (ps, ``func`` at SS), TNS (ps),
worst hold slack (ps), global-route overflow, router DRC count, area (um2:
cells and macros at synthesis, movable cells after placement), cells, note.
An empty field was not measured in that run.
