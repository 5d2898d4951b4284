# Protocol model checks

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 2
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off

# Checked configurations
MODEL_PASS := lock_protocol lock_narrow_window bank_pipeline

# Planted faults and the message each must print
MODEL_FAULTS := lock_any_first lock_young_takeover lock_dispatch_bound lock_pass_at_send \
	lock_done_bound lock_free_busy_window lock_last_ignores_earlier lock_last_on_pass \
	bank_no_forwarding bank_write_waits bank_clear_keeps_result bank_room_for_one \
	bank_room_ignores_done

# Configuration source edits
# Each edit changes one constant. An edit that no longer matches leaves the
# model unchanged, so its fault run then fails for want of the message.
define model_config
$(MODEL_DIR)/$(1).m: model/$(2).m model/model.mk
	@mkdir -p $$(@D)
	@sed -e '$(3)' $$< > $$@.new
	@if [ -n '$(3)' ] && cmp -s $$< $$@.new; then echo "model $(1): edit did not apply"; rm $$@.new; exit 1; fi
	@mv $$@.new $$@
$(MODEL_DIR)/$(1).expect: model/model.mk
	@mkdir -p $$(@D)
	@echo '$(4)' > $$@
endef

$(eval $(call model_config,lock_protocol,lock_protocol,,))
$(eval $(call model_config,lock_narrow_window,lock_protocol,s/^  WINDOW : 2;/  WINDOW : 1;/,))
$(eval $(call model_config,lock_any_first,lock_protocol,s/^  ALLOCATE_NEEDS_FIRST : true;/  ALLOCATE_NEEDS_FIRST : false;/,invariant "ns follows completed packets" failed))
$(eval $(call model_config,lock_young_takeover,lock_protocol,s/^  TAKEOVER_AGE : 2;/  TAKEOVER_AGE : 1;/,liveness property "every packet finishes" violated))
$(eval $(call model_config,lock_dispatch_bound,lock_protocol,s/^  BOUND_FROM_RETRY : true;/  BOUND_FROM_RETRY : false;/,liveness property "every packet finishes" violated))
$(eval $(call model_config,lock_pass_at_send,lock_protocol,s/^  PASS_FINISHED_AT_SEND : false;/  PASS_FINISHED_AT_SEND : true;/,invariant "ns follows completed packets" failed))
$(eval $(call model_config,lock_done_bound,lock_protocol,s/^  BOUND_FROM_DONE : true;/  BOUND_FROM_DONE : false;/,liveness property "every packet finishes" violated))
$(eval $(call model_config,lock_free_busy_window,lock_protocol,s/^  FREE_NEEDS_EMPTY_WINDOW : true;/  FREE_NEEDS_EMPTY_WINDOW : false;/,invariant "no request is lost" failed))
$(eval $(call model_config,lock_last_ignores_earlier,lock_protocol,s/^  LAST_COUNTS_EARLIER : true;/  LAST_COUNTS_EARLIER : false;/,liveness property "every packet finishes" violated))
$(eval $(call model_config,lock_last_on_pass,lock_protocol,s/^  LAST_FREES_ON_PASS : false;/  LAST_FREES_ON_PASS : true;/,liveness property "every packet finishes" violated))
$(eval $(call model_config,bank_pipeline,bank_pipeline,,))
$(eval $(call model_config,bank_no_forwarding,bank_pipeline,s/^  FORWARDING : true;/  FORWARDING : false;/,operation read a stale entry))
$(eval $(call model_config,bank_write_waits,bank_pipeline,s/^  WRITE_WITHOUT_NEXT : true;/  WRITE_WITHOUT_NEXT : false;/,liveness property "bank drains" violated))
$(eval $(call model_config,bank_clear_keeps_result,bank_pipeline,s/^  CLEAR_DROPS_RESULT : true;/  CLEAR_DROPS_RESULT : false;/,operation read a stale entry))
$(eval $(call model_config,bank_room_for_one,bank_pipeline,s/^  READ_ROOM : 2;/  READ_ROOM : 1;/,grant FIFO overflow))
$(eval $(call model_config,bank_room_ignores_done,bank_pipeline,s/^  ROOM_COUNTS_DONE : true;/  ROOM_COUNTS_DONE : false;/,grant FIFO overflow))

# Generate and compile
# Fault runs use one thread so that each prints the same trace every time.
$(MODEL_FAULTS:%=$(MODEL_DIR)/%.c): MODEL_THREADS := 1

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (make model-install)"; exit 1; }
	@echo "model $*: generating the verifier"
	@rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model $*: compiling"
	@cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run a configuration that must pass
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier FORCE
	@echo "model $*: checking"
	@start=$$(date +%s.%N); \
	if ./$< > $(MODEL_DIR)/$*.log 2>&1; then status=0; else status=$$?; fi; \
	end=$$(date +%s.%N); \
	summary=$$(grep -E 'states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//'); \
	echo "model $*: $$summary wall $$(awk "BEGIN { printf \"%.1f\", $$end - $$start }") s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
		grep -E 'failed|violated|Assertion|undefined|error' $(MODEL_DIR)/$*.log | head -5; \
		echo "model $*: FAILED (log $(MODEL_DIR)/$*.log)"; exit 1; \
	fi; \
	echo "model $*: passed" | tee $@

# Run a planted fault that must be caught
$(MODEL_DIR)/%.caught: $(MODEL_DIR)/%.verifier $(MODEL_DIR)/%.expect FORCE
	@echo "model $*: checking the planted fault"
	@if ./$< > $(MODEL_DIR)/$*.log 2>&1; then \
		echo "model $*: FAILED, the planted fault was not caught"; exit 1; \
	fi
	@if ! grep -qF "$$(cat $(MODEL_DIR)/$*.expect)" $(MODEL_DIR)/$*.log; then \
		grep -E 'failed|violated|Assertion|undefined|error' $(MODEL_DIR)/$*.log | head -5; \
		echo "model $*: FAILED, caught with another message than: $$(cat $(MODEL_DIR)/$*.expect)"; exit 1; \
	fi
	@grep -E '^Rule .* fired|failed|violated' $(MODEL_DIR)/$*.log > $(MODEL_DIR)/$*.steps
	@echo "model $*: caught ($$(grep -c '^Rule' $(MODEL_DIR)/$*.steps) steps, $(MODEL_DIR)/$*.steps)" | tee $@

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

.PHONY: model model-faults model-install
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) model-faults
	@echo "model: $(words $(MODEL_PASS)) configurations passed, $(words $(MODEL_FAULTS)) planted faults caught"

model-faults: $(MODEL_FAULTS:%=$(MODEL_DIR)/%.caught)

model-install:
	apt-get update -qq
	apt-get install -y rumur
