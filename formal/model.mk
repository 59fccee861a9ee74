# Murphi models of the protocol (rumur), outside CI

MODEL_DIR ?= $(BUILD)/formal
MODEL_THREADS ?= 4

PROTOCOL_MODEL := formal/qsf_protocol.m
PIPELINE_MODEL := formal/qsf_pipeline.m

# Each switch breaks one rule and must be caught. The drain check is shown
# with the deadlock check off, so that it is the one that fails.
PROTOCOL_MUTANTS := OLD_WRITEBACK_RULE FORWARD_WITHOUT_WAIT HOLD_OWN_LIST LOSE_OVERFLOW_WAKE
PIPELINE_MUTANTS := NO_INTERLOCK NO_BYPASS KEEP_STALE_MATCH UNRESERVED_OVERFLOW

.PHONY: model model-mutants
model:
	mkdir -p $(MODEL_DIR)
	THREADS=$(MODEL_THREADS) formal/check.sh $(PROTOCOL_MODEL) $(MODEL_DIR)
	THREADS=$(MODEL_THREADS) formal/check.sh $(PIPELINE_MODEL) $(MODEL_DIR)

model-mutants:
	mkdir -p $(MODEL_DIR)
	for switch in $(PROTOCOL_MUTANTS); do \
	  THREADS=$(MODEL_THREADS) formal/check.sh $(PROTOCOL_MODEL) $(MODEL_DIR) $$switch || exit 1; \
	done
	sed 's/^  STRAY_BIRSPS: false;/  STRAY_BIRSPS: true;/' $(PROTOCOL_MODEL) > $(MODEL_DIR)/qsf_protocol_stray.m
	THREADS=$(MODEL_THREADS) formal/check.sh $(MODEL_DIR)/qsf_protocol_stray.m $(MODEL_DIR) OLD_CONFIRM_RULE
	THREADS=$(MODEL_THREADS) formal/check.sh $(PROTOCOL_MODEL) $(MODEL_DIR)/drain LOSE_OVERFLOW_WAKE --deadlock-detection off
	for switch in $(PIPELINE_MUTANTS); do \
	  THREADS=$(MODEL_THREADS) formal/check.sh $(PIPELINE_MODEL) $(MODEL_DIR) $$switch || exit 1; \
	done
	sed 's/^  STRAY_BIRSPS: false;/  STRAY_BIRSPS: true;/' $(PIPELINE_MODEL) > $(MODEL_DIR)/qsf_pipeline_stray.m
	THREADS=$(MODEL_THREADS) formal/check.sh $(MODEL_DIR)/qsf_pipeline_stray.m $(MODEL_DIR) OLD_CONFIRM_RULE
