# ======================================================================
# Makefile
# Murphi protocol models, run outside CI
# ======================================================================

RUN   := sh ./run.sh mdu_pipeline
WORDS := WHOLE_WORDS=1 SQUASHES=1 MAIN_LOADS=1
LANES := WHOLE_WORDS=0 SQUASHES=0 MAIN_LOADS=0 LIVENESS=off

.PHONY: all model pipeline mutants as-written clean

all model: pipeline mutants as-written

# corrected protocol, must pass
pipeline:
	$(RUN) words pass $(WORDS)
	$(RUN) lanes pass $(LANES)

# each broken rule must be caught
mutants:
	$(RUN) mutant_same_cycle_load  "flush does not name the oldest violating load" $(WORDS) BROKEN_RULE=1
	$(RUN) mutant_no_store_bypass  "load commits with stale data"                  $(WORDS) BROKEN_RULE=2
	$(RUN) mutant_no_drop          "result for a load not in flight"               $(WORDS) BROKEN_RULE=3
	$(RUN) mutant_committed_by_age "load commits with stale data"                  $(WORDS) BROKEN_RULE=4

# rules as first written, each must show its counterexample
as-written:
	$(RUN) as_written_new_path   "store data written to another store"           $(WORDS) NEW_PATH_GAP=0
	$(RUN) as_written_partial    "flush does not name the oldest violating load" $(WORDS) PARTIAL_RELEASE=0
	$(RUN) as_written_credits    "violated"                                      $(WORDS) RESERVE_OLDEST=0
	$(RUN) as_written_entry_reuse "flush does not name the oldest violating load" $(WORDS) FRESH_MASK=0

clean:
	rm -rf ../build/model
