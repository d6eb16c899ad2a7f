# Murphi models of the intake merge protocol

MODEL_DIR := build/model_murphi
MODEL_SOURCES := dpe_messages dpe_intake_pipe
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_SOURCES)))

$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# Deadlock is checked by the liveness property, because a finished run idles in one state.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; echo "model $*: error or time-out"; exit 1; }
	grep -q "No error found" $@.tmp || { tail -n 40 $@.tmp; echo "model $*: no result"; exit 1; }
	mv $@.tmp $@
	tail -n 3 $@
