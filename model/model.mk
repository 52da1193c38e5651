MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_VARIANT ?= 0
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off
MODEL_CFLAGS  := -O2 -mcx16

# configurations: name, source, constant set true
MODEL_RUNS := pipeline-data:bank_pipeline:NONE pipeline-fences:bank_pipeline:FENCES pipeline-credits:bank_pipeline:CREDITS \
              messages-bank:slice_messages:NONE messages-link:slice_messages:RESETS

# broken variants: configuration, VARIANT, message that must be reported
MODEL_BROKEN := \
  pipeline-data:1:acknowledged_write_lost \
  pipeline-data:2:one_entry_per_line \
  pipeline-data:3:acknowledged_write_lost \
  pipeline-fences:4:fence_completed_early \
  pipeline-fences:5:fence_completed_early \
  pipeline-data:6:write-back_starved \
  pipeline-data:7:write-back_starved \
  pipeline-data:8:input_queue_overflow \
  pipeline-fences:9:fence_completed_early \
  pipeline-data:10:read_returned_stale_data \
  pipeline-credits:11:credit_loop_longer_than_the_queue \
  messages-bank:1:acknowledged_write_lost \
  messages-link:2:transmit_credits_above_buffer_space \
  messages-link:3:remote_response_without_a_reservation \
  messages-bank:4:write-back_starved \
  messages-link:5:receive_credits_above_buffer_space \
  messages-bank:6:fence_completed_early

.PHONY: model model-broken

# one configuration: generate, compile, run; fails unless the verifier finds no error
define model_run
	mkdir -p $(MODEL_OUT)
	sed -e 's/^  VARIANT *: [0-9]*;/  VARIANT : $(3);/' -e 's/^  $(2) *: false;/  $(2) : true;/' \
	    $(MODEL_SRC)/$(1).m > $(MODEL_OUT)/$(4).m
	rumur $(RUMUR_FLAGS) $(MODEL_OUT)/$(4).m --output $(MODEL_OUT)/$(4).c
	cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(4) $(MODEL_OUT)/$(4).c -lpthread
	/usr/bin/time -f 'seconds %e' -o $(MODEL_OUT)/$(4).time \
	    timeout $(MODEL_SECONDS) $(MODEL_OUT)/$(4) > $(MODEL_OUT)/$(4).log 2>&1; \
	    echo "exit $$?" >> $(MODEL_OUT)/$(4).time
endef

model:
	@set -e; status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; src=$${rest%%:*}; setting=$${rest#*:}; \
	  $(MAKE) --no-print-directory model-one NAME=$$name SRC=$$src SETTING=$$setting VARIANT_SET=$(MODEL_VARIANT); \
	  if grep -q '^exit 0$$' $(MODEL_OUT)/$$name.time && grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    echo "MODEL PASS $$name: $$(grep -A2 'State Space' $(MODEL_OUT)/$$name.log | tail -1 | tr -s ' \t' ' ')"; \
	  else \
	    echo "MODEL FAIL $$name: $$(grep -m1 -E 'failed|Error|error' $(MODEL_OUT)/$$name.log || tail -1 $(MODEL_OUT)/$$name.time)"; \
	    status=1; \
	  fi; \
	done; exit $$status

model-one:
	$(call model_run,$(SRC),$(SETTING),$(VARIANT_SET),$(NAME))

# every broken variant must fail with its own message
model-broken:
	@status=0; \
	for item in $(MODEL_BROKEN); do \
	  config=$${item%%:*}; rest=$${item#*:}; variant=$${rest%%:*}; expect=$$(echo $${rest#*:} | tr _ ' '); \
	  case $$config in \
	    pipeline-data) src=bank_pipeline; setting=NONE;; \
	    pipeline-fences) src=bank_pipeline; setting=FENCES;; \
	    pipeline-credits) src=bank_pipeline; setting=CREDITS;; \
	    messages-bank) src=slice_messages; setting=NONE;; \
	    messages-link) src=slice_messages; setting=RESETS;; \
	  esac; \
	  name=$$config-v$$variant; \
	  $(MAKE) --no-print-directory model-one NAME=$$name SRC=$$src SETTING=$$setting VARIANT_SET=$$variant > /dev/null; \
	  if grep -q "$$expect" $(MODEL_OUT)/$$name.log; then \
	    echo "BROKEN CAUGHT $$name: $$expect"; \
	  else \
	    echo "BROKEN MISSED $$name: expected '$$expect'"; status=1; \
	  fi; \
	done; exit $$status
