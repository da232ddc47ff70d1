# Frozen releases: the final netlists and DEFs of release 1.2 (the base layout) and release 1.3 (its ECO)
# Every build of either is compared with the digests committed in frozen/digests.txt, which
# scripts/frozen_digests.py writes from a build at the flow's pinned thread count (make frozen-digests).

FROZEN_DIGESTS := frozen/digests.txt
FROZEN_SCRIPT := python3 scripts/frozen_digests.py
FROZEN_BAD := $(OUT)/frozen-bad
.PHONY: frozen-digests check-frozen eco-check-frozen test-check-frozen

frozen-digests:
	$(FROZEN_SCRIPT) write --digests $(FROZEN_DIGESTS) --release 1.2 $(OUT)/final --release 1.3 $(ECO_OUT)/final

check-frozen:
	@$(FROZEN_SCRIPT) check --digests $(FROZEN_DIGESTS) --release 1.2 $(OUT)/final

eco-check-frozen:
	@$(FROZEN_SCRIPT) check --digests $(FROZEN_DIGESTS) --release 1.3 $(ECO_OUT)/final

# The bad input: a copy of the base's final views with one line of the DEF changed, the first placed cell moved
# by one database unit. The check must fail on the DEF alone.
test-check-frozen:
	@rm -rf $(FROZEN_BAD) && mkdir -p $(FROZEN_BAD)
	@cp $(OUT)/final/$(TOP).v $(OUT)/final/$(TOP).def $(FROZEN_BAD)/
	@python3 tests/cases/change_def_line.py $(FROZEN_BAD)/$(TOP).def
	@$(FROZEN_SCRIPT) check --digests $(FROZEN_DIGESTS) --release 1.2 $(FROZEN_BAD) > $(FROZEN_BAD)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^frozen_digests:' $(FROZEN_BAD)/check.log; rm -f $(FROZEN_BAD)/$(TOP).*; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL frozen 1.2 def: ' $(FROZEN_BAD)/check.log \
	      && grep -q '^PASS frozen 1.2 netlist: ' $(FROZEN_BAD)/check.log \
	      && grep -q '^frozen_digests: FAIL 1 views differ' $(FROZEN_BAD)/check.log; then \
	    echo "test-check-frozen: failed as expected"; \
	  else \
	    echo "test-check-frozen: not the expected failure (exit $$status)"; exit 1; \
	  fi
