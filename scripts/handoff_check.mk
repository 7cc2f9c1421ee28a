# HAND-OFF CHECK
# Every file of the hand-off folder loaded in fresh sessions of the timer,
# OpenROAD and KLayout, from a copy outside the build tree, as the cluster
# top's integrator loads it, then each SDC compared with sign-off's reading
# of the same constraints. The check reads the folder as it was built and
# never builds it, so run make handoff first.
HANDOFF_CHECK = $(BUILD)/handoff_check$(grade_suffix)
handoff_check = $(PYTHON) -B scripts/handoff_check.py --kit $(PLATFORM)

.PHONY: handoff-check handoff-check-cases
handoff-check:
	@test -f $(HANDOFF)/manifest.txt || { echo "handoff_check: FAIL, no hand-off in $(HANDOFF) (make handoff)"; exit 1; }
	$(handoff_check) --handoff $(HANDOFF) --report $(HANDOFF_CHECK)/report.md --logs $(HANDOFF_CHECK)/logs
	$(MAKE) -j 3 handoff-sdc-compare

# Three broken copies of the folder: the top's func SS constraints with a
# line that sources a missing file, the partition's SS parasitics replaced
# by the top's, and the partition LEF without its fill_valid pin. Each must
# fail on that file and pass everywhere else. The copies keep the good
# folder's manifest, so its checksum of the altered file is let differ.
handoff-check-cases:
	$(handoff_check) --handoff $(HANDOFF) --cases $(HANDOFF_CHECK)/cases --report $(HANDOFF_CHECK)/cases/report.md
	$(MAKE) handoff-sdc-compare-case
