# Murphi models of the protocol (rumur), outside CI

MODEL_DIR ?= $(BUILD)/formal
MODEL_THREADS ?= 4

PROTOCOL_MODEL := formal/qsf_protocol.m
PIPELINE_MODEL := formal/qsf_pipeline.m

# The message model runs at two sizes, and the one-way size is a copy with
# one constant set.
ONE_WAY_MODEL := $(MODEL_DIR)/sizes/qsf_protocol_one_way.m

# Each switch breaks one rule and must be caught.
PROTOCOL_MUTANTS := FORWARD_WITHOUT_WAIT CAP_IGNORES_HELD
ONE_WAY_MUTANTS := HOLD_OWN_LIST LOSE_OVERFLOW_WAKE RETURN_AT_ONCE OLD_CONFIRM_RULE
PIPELINE_MUTANTS := NO_INTERLOCK NO_BYPASS KEEP_STALE_MATCH UNRESERVED_OVERFLOW

.PHONY: model model-mutants

$(ONE_WAY_MODEL): $(PROTOCOL_MODEL)
	mkdir -p $(dir $@)
	sed 's/^  ONE_WAY: false;/  ONE_WAY: true;/' $< > $@
	grep -q '^  ONE_WAY: true;' $@

model: $(ONE_WAY_MODEL)
	mkdir -p $(MODEL_DIR)
	THREADS=$(MODEL_THREADS) formal/check.sh $(PROTOCOL_MODEL) $(MODEL_DIR)
	THREADS=$(MODEL_THREADS) formal/check.sh $(ONE_WAY_MODEL) $(MODEL_DIR)
	THREADS=$(MODEL_THREADS) formal/check.sh $(PIPELINE_MODEL) $(MODEL_DIR)

model-mutants: $(ONE_WAY_MODEL)
	mkdir -p $(MODEL_DIR)
	for switch in $(PROTOCOL_MUTANTS); do \
	  THREADS=$(MODEL_THREADS) formal/check.sh $(PROTOCOL_MODEL) $(MODEL_DIR) $$switch || exit 1; \
	done
	for switch in $(ONE_WAY_MUTANTS); do \
	  THREADS=$(MODEL_THREADS) formal/check.sh $(ONE_WAY_MODEL) $(MODEL_DIR) $$switch || exit 1; \
	done
	for switch in $(PIPELINE_MUTANTS); do \
	  THREADS=$(MODEL_THREADS) formal/check.sh $(PIPELINE_MODEL) $(MODEL_DIR) $$switch || exit 1; \
	done
	sed 's/^  STRAY_BIRSPS: false;/  STRAY_BIRSPS: true;/' $(PIPELINE_MODEL) > $(MODEL_DIR)/qsf_pipeline_stray.m
	THREADS=$(MODEL_THREADS) formal/check.sh $(MODEL_DIR)/qsf_pipeline_stray.m $(MODEL_DIR) OLD_CONFIRM_RULE
