# Murphi models of the intake merge protocol

MODEL_DIR := build/model_murphi
MODEL_SOURCES := dpe_messages dpe_intake_pipe
MODEL_RUNS := $(foreach model,$(MODEL_SOURCES),$(model) $(model)_pass)
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_RUNS)))

# Each model runs at its own size and at the pass size written beside its constants, without the lines marked for
# the other size (a marker comment and the statement that follows it)
$(MODEL_DIR)/%.m: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	sed -e '/^ *-- pass size only$$/,/;$$/d' $< > $@

$(MODEL_DIR)/%_pass.m: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	sed -E -e 's/^(  [A-Z]+: )[0-9]+;(  -- ([0-9]+) at the pass size)$$/\1\3;\2/' -e '/^ *-- base size only$$/,/;$$/d' $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# Deadlock is checked by the liveness property, because a finished run idles in one state.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; echo "model $*: error or time-out"; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 40 $@.tmp; echo "model $*: no result"; exit 1; }
	mv $@.tmp $@
	tail -n 3 $@
