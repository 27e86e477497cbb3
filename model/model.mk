# ============================================================================
# model.mk : model checking of the update protocol
# ============================================================================

MODEL_GOAL    := $(.DEFAULT_GOAL)
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 1
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each variant run sets constants of a model (NAME=VALUE) and must end in the
# counterexample named by MODEL_EXPECT. A run without MODEL_EXPECT must pass.

HANDSHAKE_RUNS := handshake \
                  handshake-still-high \
                  handshake-reset-data \
                  handshake-short-reg-reset \
                  handshake-short-clear \
                  handshake-request-follows-port \
                  handshake-literal-held \
                  handshake-literal-no-operands

ENGINE_RUNS := engine \
               engine-stall-late \
               engine-claim-late \
               engine-compare-early \
               engine-load-late \
               engine-bad-victim \
               engine-refusal \
               engine-refusal-unchecked

HANDSHAKE_RESULTS := $(HANDSHAKE_RUNS:%=$(MODEL_BUILD)/%.result)
ENGINE_RESULTS    := $(ENGINE_RUNS:%=$(MODEL_BUILD)/%.result)

$(HANDSHAKE_RESULTS): model/ipsg_handshake.m
$(HANDSHAKE_RESULTS): MODEL_SOURCE := model/ipsg_handshake.m
$(ENGINE_RESULTS): model/ipsg_engine.m
$(ENGINE_RESULTS): MODEL_SOURCE := model/ipsg_engine.m

# handshake variants
$(MODEL_BUILD)/handshake-still-high.result: MODEL_SET := ACK_IF_STILL_HIGH=true
$(MODEL_BUILD)/handshake-still-high.result: MODEL_EXPECT := acknowledged with another request's result
$(MODEL_BUILD)/handshake-reset-data.result: MODEL_SET := RESET_CROSSING_DATA=true
$(MODEL_BUILD)/handshake-reset-data.result: MODEL_EXPECT := core finished a request with cleared data
$(MODEL_BUILD)/handshake-short-reg-reset.result: MODEL_SET := REG_RESET_SHORT=true
$(MODEL_BUILD)/handshake-short-reg-reset.result: MODEL_EXPECT := request withdrawn before its acknowledge
$(MODEL_BUILD)/handshake-short-clear.result: MODEL_SET := CLEAR_SHORT=true
$(MODEL_BUILD)/handshake-short-clear.result: MODEL_EXPECT := request withdrawn before its acknowledge
$(MODEL_BUILD)/handshake-request-follows-port.result: MODEL_SET := REQUEST_FOLLOWS_PORT=true
$(MODEL_BUILD)/handshake-request-follows-port.result: MODEL_EXPECT := acknowledge with no request outstanding
$(MODEL_BUILD)/handshake-literal-held.result: MODEL_SET := LITERAL_HELD_RULE=true
$(MODEL_BUILD)/handshake-literal-held.result: MODEL_EXPECT := request held over rst_n not executed after the clear
$(MODEL_BUILD)/handshake-literal-no-operands.result: MODEL_SET := LITERAL_NO_OPERANDS=true
$(MODEL_BUILD)/handshake-literal-no-operands.result: MODEL_EXPECT := first command after rst_n ran with operands

# engine variants
$(MODEL_BUILD)/engine-stall-late.result: MODEL_SET := STALL_ONE_LATE=true
$(MODEL_BUILD)/engine-stall-late.result: MODEL_EXPECT := lookup lost: the engine took its address registers
$(MODEL_BUILD)/engine-claim-late.result: MODEL_SET := CLAIM_AT_ADDRESS_EDGE=true
$(MODEL_BUILD)/engine-claim-late.result: MODEL_EXPECT := lookup lost: the engine took its address registers
$(MODEL_BUILD)/engine-compare-early.result: MODEL_SET := STASH_COMPARE_EARLY=true
$(MODEL_BUILD)/engine-compare-early.result: MODEL_EXPECT := lookup of a bound key missed
$(MODEL_BUILD)/engine-load-late.result: MODEL_SET := MOVE_LOAD_LATE=true
$(MODEL_BUILD)/engine-load-late.result: MODEL_EXPECT := lookup of a bound key missed
$(MODEL_BUILD)/engine-bad-victim.result: MODEL_SET := VICTIM_MAY_BE_BAD=true
$(MODEL_BUILD)/engine-bad-victim.result: MODEL_EXPECT := a bad word left the macros

# Refusal case: a one-entry stash and three bad words let the stash fill up,
# which three keys and a two-entry stash never do.
ENGINE_REFUSAL := STASH_DEPTH=1 MAX_BAD=3 PAIRED_KEYS=true
$(MODEL_BUILD)/engine-refusal.result: MODEL_SET := $(ENGINE_REFUSAL)
$(MODEL_BUILD)/engine-refusal-unchecked.result: MODEL_SET := $(ENGINE_REFUSAL) NO_REFUSAL=true
$(MODEL_BUILD)/engine-refusal-unchecked.result: MODEL_EXPECT := no free stash entry for the in-flight entry

# ----------------------------------------------------------------------------
# Generate, compile and run one verifier
# ----------------------------------------------------------------------------

# A timed-out, crashed or unexpected run fails the target. Deadlock search
# runs in stuck mode, because both clocks keep running in the final idle state.
$(MODEL_BUILD)/%.result: model/model.mk | model-tools
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	sed -e '' $(foreach s,$(MODEL_SET),-e 's/^\(  $(word 1,$(subst =, ,$(s))) *\): [^;]*;/\1: $(word 2,$(subst =, ,$(s)));/') $(MODEL_SOURCE) > $(MODEL_BUILD)/$*.m
	@for s in $(MODEL_SET); do \
	  grep -q "^  $${s%%=*} *: $${s#*=};" $(MODEL_BUILD)/$*.m || { echo "$*: constant $${s%%=*} not found"; exit 1; }; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	rc=$$?; \
	wall=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log); \
	if [ -z "$(MODEL_EXPECT)" ]; then \
	  [ $$rc -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log \
	    || { echo "$*: FAIL (exit $$rc), see $(MODEL_BUILD)/$*.log"; exit 1; }; \
	  outcome="no error"; \
	else \
	  [ $$rc -eq 1 ] && grep -qF -e "$(MODEL_EXPECT)" $(MODEL_BUILD)/$*.log \
	    || { echo "$*: FAIL (exit $$rc), expected counterexample missing, see $(MODEL_BUILD)/$*.log"; exit 1; }; \
	  outcome="counterexample as expected"; \
	fi; \
	printf '%-34s %-28s %12s states %5s s\n' "$*" "$$outcome" "$$states" "$$wall" | tee $@

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

# The verifier comes from Debian's package rumur
model-tools:
	@command -v $(RUMUR) > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

.PHONY: model model-tools
model: $(HANDSHAKE_RESULTS) $(ENGINE_RESULTS)
	@echo "model checking: $(words $^) runs as expected"

# Keep the including makefile's default goal.
.DEFAULT_GOAL := $(MODEL_GOAL)
