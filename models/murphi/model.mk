# ============================================================================
# model.mk : Murphi protocol models checked with rumur
# ============================================================================

MODEL_SOURCE  := models/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := dmu_messages dmu_lane_pipeline
MODEL_LIMIT   := 300
MODEL_RUMUR   := rumur --threads 2 --pack-state off --deadlock-detection stuttering
MODEL_CC      := cc -O2 -mcx16 -pthread

# Broken variants as model:FAULT, each of which must fail
MODEL_FAULTS  := dmu_messages:1 dmu_messages:2 dmu_messages:3 \
                 dmu_lane_pipeline:1 dmu_lane_pipeline:2 dmu_lane_pipeline:3

# Generate, compile and run one model file ($$source) as $$stem, leaving the
# verifier's exit status in $$status (124 on a time-out).
MODEL_RUN = \
  rumur_ok=1; \
  $(MODEL_RUMUR) --output $(MODEL_BUILD)/$$stem.c $$source || rumur_ok=0; \
  if [ $$rumur_ok = 1 ]; then \
    $(MODEL_CC) -o $(MODEL_BUILD)/$$stem $(MODEL_BUILD)/$$stem.c || rumur_ok=0; \
  fi; \
  if [ $$rumur_ok = 1 ]; then \
    start=$$(date +%s); \
    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$stem > $(MODEL_BUILD)/$$stem.log 2>&1; \
    status=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
  else \
    status=125; \
    seconds=0; \
  fi

.PHONY: model model-faults

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  source=$(MODEL_SOURCE)/$$name.m; \
	  stem=$$name; \
	  $(MODEL_RUN); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$stem.log 2>/dev/null); \
	  if [ $$status = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$stem.log; then \
	    echo "model $$name: PASS ($$states, $$seconds s)"; \
	  elif [ $$status = 124 ]; then \
	    echo "model $$name: FAIL (time-out after $(MODEL_LIMIT) s)"; failed=1; \
	  elif [ $$status = 125 ]; then \
	    echo "model $$name: FAIL (generation or compilation)"; failed=1; \
	  else \
	    echo "model $$name: FAIL (exit $$status, see $(MODEL_BUILD)/$$stem.log)"; \
	    awk '/error trace for the error/ { p = 1; next } p && NF { print; exit }' $(MODEL_BUILD)/$$stem.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Broken variants
# ----------------------------------------------------------------------------

model-faults:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for variant in $(MODEL_FAULTS); do \
	  name=$${variant%%:*}; \
	  fault=$${variant##*:}; \
	  stem=$${name}_fault$$fault; \
	  source=$(MODEL_BUILD)/$$stem.m; \
	  sed "s/^\(  FAULT *: *\)0;/\1$$fault;/" $(MODEL_SOURCE)/$$name.m > $$source; \
	  if ! grep -q "^  FAULT *: *$$fault;" $$source; then \
	    echo "variant $$stem: FAIL (FAULT constant not found)"; failed=1; continue; \
	  fi; \
	  $(MODEL_RUN); \
	  found=$$(awk '/error trace for the error/ { p = 1; next } p && NF { print; exit }' $(MODEL_BUILD)/$$stem.log); \
	  if [ $$status = 124 ]; then \
	    echo "variant $$stem: FAIL (time-out, no error found)"; failed=1; \
	  elif [ $$status = 125 ]; then \
	    echo "variant $$stem: FAIL (generation or compilation)"; failed=1; \
	  elif [ $$status = 0 ]; then \
	    echo "variant $$stem: FAIL (checker passed a broken model)"; failed=1; \
	  elif grep -q 'error(s) found' $(MODEL_BUILD)/$$stem.log; then \
	    echo "variant $$stem: caught in $$seconds s: $$found" | tr -s ' \t' ' '; \
	  else \
	    echo "variant $$stem: FAIL (exit $$status without a reported error)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
