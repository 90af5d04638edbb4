# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --quiet

# Runs that must pass, as name:source:constants:values, with several constants and values comma-separated
MODEL_PASS := \
  snoop_messages:snoop_messages:: \
  snoop_messages_fault_free:snoop_messages:FAULT_FREE:true \
  snoop_pipeline:snoop_pipeline:: \
  snoop_messages_one_credit:snoop_messages:OUT_CREDITS:1 \
  snoop_messages_fault_free_one_credit:snoop_messages:OUT_CREDITS,FAULT_FREE:1,true \
  snoop_pipeline_one_credit:snoop_pipeline:OUT_CREDITS:1 \
  snoop_pipeline_two_credits:snoop_pipeline:OUT_CREDITS:2

# Seeded bugs that must be caught, as name:source:constants:values:expected message
MODEL_SEEDED := \
  messages_no_reserve:snoop_messages:SEEDED_BUG:1:deadlock \
  messages_double_forward:snoop_messages:SEEDED_BUG:2:trailing_credits_within_outbound_credits \
  messages_lost_return:snoop_messages:SEEDED_BUG:3:deadlock \
  messages_first_keeps_credit:snoop_messages:SEEDED_BUG:4:deadlock \
  messages_fixed_reserve:snoop_messages:OUT_CREDITS,SEEDED_BUG:1,5:deadlock \
  messages_no_fifo_exception:snoop_messages:OUT_CREDITS,SEEDED_BUG:1,6:deadlock \
  pipeline_no_bypass:snoop_pipeline:SEEDED_BUG:1:undefined_value_in_payload \
  pipeline_waited_keeps_slot:snoop_pipeline:SEEDED_BUG:2:two_flits_for_one_outbound_register \
  pipeline_no_reserve:snoop_pipeline:SEEDED_BUG:3:liveness_property \
  pipeline_no_payload_port_check:snoop_pipeline:PAYLOAD_PORT_CHECK:false:two_reads_of_the_payload_macro \
  pipeline_pair_keeps_slot:snoop_pipeline:SEEDED_BUG:4:flit_sent_without_an_outbound_credit \
  pipeline_pair_ignores_next:snoop_pipeline:SEEDED_BUG:5:two_flits_for_one_outbound_register \
  pipeline_pair_pool_credit:snoop_pipeline:SEEDED_BUG:6:outbound_credits_conserved \
  pipeline_fixed_reserve:snoop_pipeline:OUT_CREDITS,SEEDED_BUG:1,7:liveness_property \
  pipeline_no_fifo_exception:snoop_pipeline:OUT_CREDITS,SEEDED_BUG:1,8:liveness_property

.PHONY: model model-seeded

model:
	@set -e; mkdir -p $(MODEL_BUILD); \
	for run in $(MODEL_PASS); do \
	  $(MODEL_DIR)/run_model.sh $(MODEL_DIR) $(MODEL_BUILD) "$(RUMUR) $(MODEL_RUMUR_FLAGS)" \
	    "$(MODEL_CC) $(MODEL_CFLAGS)" $(MODEL_TIME_LIMIT) $$run; \
	done

model-seeded:
	@set -e; mkdir -p $(MODEL_BUILD); \
	for run in $(MODEL_SEEDED); do \
	  $(MODEL_DIR)/run_model.sh $(MODEL_DIR) $(MODEL_BUILD) "$(RUMUR) $(MODEL_RUMUR_FLAGS)" \
	    "$(MODEL_CC) $(MODEL_CFLAGS)" $(MODEL_TIME_LIMIT) $$run; \
	done
