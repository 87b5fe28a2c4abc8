MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16 -std=c11
RUMUR ?= rumur

# RUNS (name, model, constants)
MODEL_RUNS := messages_training messages_crossings pipeline_credits pipeline_tables
messages_training.model := messages
messages_training.set := PART=1
messages_crossings.model := messages
messages_crossings.set := PART=2
pipeline_credits.model := pipeline
pipeline_credits.set := PART=1
pipeline_tables.model := pipeline
pipeline_tables.set := PART=2

# BROKEN RULES (each must fail with its message)
MODEL_BROKEN := weak_gate short_hold no_holdoff owner_by_pc
weak_gate.model := pipeline
weak_gate.set := PART=1 GATE=0
weak_gate.expect := guard met a group with no open fallback
short_hold.model := pipeline
short_hold.set := PART=2 HOLD_CYCLES=1
short_hold.expect := lookup and training met on a table port
no_holdoff.model := messages
no_holdoff.set := PART=2 HOLDOFF=0
no_holdoff.expect := ring captured a changing snapshot
owner_by_pc.model := messages
owner_by_pc.set := PART=1 OWNER_BY_PC=1
owner_by_pc.expect := update trained the entry of another load

.PHONY: model model-broken

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))

model-broken: $(addprefix $(MODEL_BUILD)/,$(addsuffix .fail,$(MODEL_BROKEN)))

# Constants are set by rewriting their declaration lines, so every run
# checks the same source text.
define model_verifier
$(MODEL_BUILD)/$(1): $(MODEL_DIR)/$($(1).model).m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(foreach s,$($(1).set),-e 's/^  $(word 1,$(subst =, ,$(s))) : [0-9]*;/  $(word 1,$(subst =, ,$(s))) : $(word 2,$(subst =, ,$(s)));/') $$< > $$@.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $$@.c $$@.m
	$(CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach r,$(MODEL_RUNS) $(MODEL_BROKEN),$(eval $(call model_verifier,$(r))))

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model $* failed or ran past $(MODEL_TIME_LIMIT) s"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "[0-9]+ states, [0-9]+ rules fired" $(MODEL_BUILD)/$*.log | tee $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%
	rm -f $@
	if timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; then echo "model $* passed a broken rule"; exit 1; fi
	grep -q "$($*.expect)" $(MODEL_BUILD)/$*.log || { tail -n 20 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -m1 "$($*.expect)" $(MODEL_BUILD)/$*.log | tee $@
