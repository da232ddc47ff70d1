# Frozen releases: the final netlists and DEFs of release 1.2 (the base layout), release 1.3 (its ECO), release 1.4
# (the 1.5 GHz grade) and release 1.5 (the grade with its power and hold margin recovered)
# Every build of each is compared with the digests committed in frozen/digests.txt, which
# scripts/frozen_digests.py writes from builds at the flows' pinned thread counts (make frozen-digests).

FROZEN_DIGESTS := frozen/digests.txt
FROZEN_SCRIPT := python3 scripts/frozen_digests.py
FROZEN_BAD := $(OUT)/frozen-bad
.PHONY: frozen-digests check-frozen eco-check-frozen fast-check-frozen fast-b-check-frozen test-check-frozen \
  fast-test-check-frozen fast-b-test-check-frozen

frozen-digests:
	$(FROZEN_SCRIPT) write --digests $(FROZEN_DIGESTS) --release 1.2 $(OUT)/final --release 1.3 $(ECO_OUT)/final \
	  --release 1.4 $(GRADE_OUT)/final --release 1.5 $(FASTB_OUT)/final

check-frozen:
	@$(FROZEN_SCRIPT) check --digests $(FROZEN_DIGESTS) --release 1.2 $(OUT)/final

eco-check-frozen:
	@$(FROZEN_SCRIPT) check --digests $(FROZEN_DIGESTS) --release 1.3 $(ECO_OUT)/final

fast-check-frozen:
	@$(FROZEN_SCRIPT) check --digests $(FROZEN_DIGESTS) --release 1.4 $(GRADE_OUT)/final

fast-b-check-frozen:
	@$(FROZEN_SCRIPT) check --digests $(FROZEN_DIGESTS) --release 1.5 $(FASTB_OUT)/final

# The bad input: a copy of a release's final views with one line of the DEF changed, the first placed cell moved
# by one database unit. The check must fail on the DEF alone.
define frozen_bad_test
	@rm -rf $(3) && mkdir -p $(3)
	@cp $(2)/$(TOP).v $(2)/$(TOP).def $(3)/
	@python3 tests/cases/change_def_line.py $(3)/$(TOP).def
	@$(FROZEN_SCRIPT) check --digests $(FROZEN_DIGESTS) --release $(1) $(3) > $(3)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^frozen_digests:' $(3)/check.log; rm -f $(3)/$(TOP).*; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL frozen $(1) def: ' $(3)/check.log \
	      && grep -q '^PASS frozen $(1) netlist: ' $(3)/check.log \
	      && grep -q '^frozen_digests: FAIL 1 views differ' $(3)/check.log; then \
	    echo "$(4): failed as expected"; \
	  else \
	    echo "$(4): not the expected failure (exit $$status)"; exit 1; \
	  fi
endef

test-check-frozen:
	$(call frozen_bad_test,1.2,$(OUT)/final,$(FROZEN_BAD),$@)

fast-test-check-frozen:
	$(call frozen_bad_test,1.4,$(GRADE_OUT)/final,$(GRADE_OUT)/frozen-bad,$@)

fast-b-test-check-frozen:
	$(call frozen_bad_test,1.5,$(FASTB_OUT)/final,$(FASTB_OUT)/frozen-bad,$@)
