# ============================================================================
# model.mk        Murphi checks of the fill, drain and replay protocol
# ============================================================================

MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_CC      := cc -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model
model: $(MODEL_OUT)/messages.pass $(MODEL_OUT)/pipeline.pass $(MODEL_OUT)/pipeline_wide.pass

# Wide pipeline run: three blocks and three replay slots, so that the tracker
# reservation is exercised apart from the replay-list one. The liveness proof
# is left to the two-block run because it does not finish at this size.
$(MODEL_OUT)/pipeline_wide.m: model/pipeline.m
	@mkdir -p $(@D)
	sed -e '/^liveness/,$$d' \
	    -e 's/^\(  BLOCKS *: *\)2;/\13;/' \
	    -e 's/^\(  REQUESTS *: *\)4;/\16;/' \
	    -e 's/^\(  REPLAY_SLOTS *: *\)2;/\13;/' $< > $@
	grep -q '^  BLOCKS *: *3;' $@
	grep -q '^  REPLAY_SLOTS *: *3;' $@

$(MODEL_OUT)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# A run that errs, times out or ends without the verdict line fails.
$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_OUT)/$*.log 2>&1 || \
	  { tail -n 60 $(MODEL_OUT)/$*.log; echo "model $*: FAIL"; exit 1; }
	grep -q 'No error found' $(MODEL_OUT)/$*.log || { echo "model $*: FAIL"; exit 1; }
	@grep -h 'states, ' $(MODEL_OUT)/$*.log | sed 's/^[[:space:]]*/model $*: PASS, /'
	@touch $@
