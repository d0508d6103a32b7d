# Model checks of the bank and replay protocol, run outside CI

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
MODEL_BUILD ?= $(BUILD)/model

# Runs: name, model, release rule, pop at start, expected outcome
MODEL_RUNS := \
  protocol_rev_a:replay_protocol:0:true \
  protocol_early:replay_protocol:1:true \
  protocol_rev_a_pop_at_end:replay_protocol:0:false \
  protocol_early_enabled:replay_protocol:2:true \
  protocol_early_or_rev_a:replay_protocol:3:true \
  protocol_early_before_pop:replay_protocol:4:true \
  protocol_early_pop_at_end:replay_protocol:1:false \
  pipeline_rev_a:ready_pipeline:0:- \
  pipeline_early:ready_pipeline:1:- \
  pipeline_early_or_rev_a:ready_pipeline:2:-

MODEL_EXPECT_protocol_rev_a := pass
MODEL_EXPECT_protocol_early := pass
MODEL_EXPECT_protocol_rev_a_pop_at_end := pass
MODEL_EXPECT_protocol_early_enabled := every replaying bank has a pending release
MODEL_EXPECT_protocol_early_or_rev_a := release of a bank that is not replaying
MODEL_EXPECT_protocol_early_before_pop := replay of a bank that is not full
MODEL_EXPECT_protocol_early_pop_at_end := close queue overflow
MODEL_EXPECT_pipeline_rev_a := pass
MODEL_EXPECT_pipeline_early := pass
MODEL_EXPECT_pipeline_early_or_rev_a := release of a bank that is not replaying

model_field = $(word $2,$(subst :, ,$1))
MODEL_NAMES := $(foreach run,$(MODEL_RUNS),$(call model_field,$(run),1))

.PHONY: model model-tools $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

model-tools:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

define MODEL_RULE
model-$(call model_field,$1,1): $(MODEL_DIR)/$(call model_field,$1,2).m $(MODEL_DIR)/run_model.sh | model-tools
	sh $(MODEL_DIR)/run_model.sh $(call model_field,$1,1) $(MODEL_DIR)/$(call model_field,$1,2).m \
	  $(call model_field,$1,3) $(call model_field,$1,4) \
	  "$(MODEL_EXPECT_$(call model_field,$1,1))" $(MODEL_BUILD)
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RULE,$(run))))
