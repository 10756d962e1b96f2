# =============================================================================
# Makefile : build and run the replay models with rumur
# =============================================================================

BUILD   ?= ../build/murphi
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
CFLAGS  := -std=c11 -O2 -mcx16
MODELS  := replay_protocol replay_pipeline

.PHONY: all counterexamples clean

all: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

# -----------------------------------------------------------------------------
# Models as written
# -----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	./$< > $@ 2>&1 || (tail -40 $@; exit 1)
	grep -E 'No error found|states, .* rules fired' $@

# -----------------------------------------------------------------------------
# Counterexample P1, with a discarded row retiring at the checker
# -----------------------------------------------------------------------------

# Each run must stop with the assertion "row issued during a weight load".
counterexamples: $(addprefix $(BUILD)/p1_,$(addsuffix .log,$(MODELS)))

$(BUILD)/p1_%.m: %.m | $(BUILD)
	sed 's/^  DISCARD_RETIRES : false;/  DISCARD_RETIRES : true;/' $< > $@

$(BUILD)/p1_%.c: $(BUILD)/p1_%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/p1_%.log: $(BUILD)/p1_%
	! ./$< > $@ 2>&1
	grep 'row issued during a weight load' $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
