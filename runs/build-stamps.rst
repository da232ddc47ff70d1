build-stamps: stage stamps that follow content, not place
=========================================================

Each stage of the flow reruns when its stamp, the list of hashes of its input
files and settings, changes. The stamps named each file by its absolute path,
and the database of the stage before lies in the build folder, so a build
folder moved or copied to another path, or a checkout at another path, reran
every stage from the floorplan on, though no input had changed.

Paths in a stamp now count from the build folder (``BUILD/...``) or from the
repository, and a hash that can't be computed (a missing input) stops the
stage. ``make check-stamps`` copies a built folder by hard links to another
path, recomputes every stage's stamp there without running a stage, and fails
if any stamp differs. Its bad input, ``make test-check-stamps``, adds one
comment line to the copy's synthesized netlist, and the check must then fail
on the floorplan stage.

.. table:: check-stamps on a copy of the release-1.0 build (commit e075ca7's layout)

   ========================================  ===============================================
   Stamps                                    Result
   ========================================  ===============================================
   Absolute paths (the old stamps)           FAIL: floorplan, tapcell, pdn, scan, place, cts,
                                             route, eco and final report changed inputs
   Paths inside the build and repository     PASS: all 10 stage stamps unchanged
   Same, netlist of the copy changed         FAIL on floorplan, as the bad input must
   ========================================  ===============================================

The check covers a moved build folder. A checkout at another path relies on
the same rewriting of the repository's own paths, and was not run as a test.
CI runs both targets after the flow, and ``make own-checks`` runs the check.
