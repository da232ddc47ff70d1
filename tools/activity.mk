# Simulator run for activity

# Stop at a time, writing one scope's activity from another time on
# Arguments: file list, top, seed, activity file, scope, start and stop in ps, plusargs.
# It stands apart from tools.mk, which every layout stage's stamp holds.
SIMULATE_WINDOW = bash $(CURDIR)/tools/simulate_window.sh $(1) $(2) $(3) $(4) $(5) $(6) $(7) $(8)
