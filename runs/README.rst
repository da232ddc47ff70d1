Runs
====

``runs.csv`` holds one row for each run that decided something, failed ones
too. Each such run has a short record here, named after its row. Figures come
from the run named in the row, at the commit it names.

Columns: run, date, commit, stage reached, WNS (ps, ``func`` at SS), TNS (ps),
worst hold slack (ps), global-route overflow, router DRC count, area (um2:
cells and macros at synthesis, movable cells after placement), cells, note.
An empty field was not measured in that run.
