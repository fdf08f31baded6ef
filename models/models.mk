MODEL_BUILD := build/models
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck
MODEL_CC := cc -std=c11 -O2 -mcx16 -pthread
MODEL_TIMEOUT := 300

LINK_RESET_CONFIG := s/REQUESTER_NORMAL: 3;/REQUESTER_NORMAL: 1;/;s/RESETS: 0;/RESETS: 1;/;s/BIT_ERRORS: 1;/BIT_ERRORS: 0;/

# name, source, sed script, expected error text (empty: the run must find none)
define model_check
	@sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	@$(MODEL_RUMUR) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m > $(MODEL_BUILD)/$(1).rumur.log 2>&1 \
	  && $(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c \
	  || echo "$(1) build" >> $(MODEL_BUILD)/failed
	@start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; rc=$$?; \
	  wall=$$(( $$(date +%s) - start )); \
	  figures=$$(grep -aE '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $(MODEL_BUILD)/$(1).log | tr -s ' \t' ' '); \
	  if [ -z '$(4)' ]; then \
	    if [ $$rc -eq 0 ] && grep -aq 'No error found\.' $(MODEL_BUILD)/$(1).log && [ -n "$$figures" ]; then \
	      echo "model $(1): pass,$$figures wall $${wall}s"; \
	    else \
	      echo "model $(1): FAIL (exit $$rc),$$figures see $(MODEL_BUILD)/$(1).log"; echo "$(1)" >> $(MODEL_BUILD)/failed; \
	    fi; \
	  else \
	    if [ $$rc -eq 1 ] && grep -aqF '$(4)' $(MODEL_BUILD)/$(1).log && grep -aq 'error(s) found' $(MODEL_BUILD)/$(1).log; then \
	      echo "model $(1): counterexample as expected ($(4)),$$figures"; \
	    else \
	      echo "model $(1): FAIL, expected counterexample '$(4)' not found (exit $$rc)"; echo "$(1)" >> $(MODEL_BUILD)/failed; \
	    fi; \
	  fi
endef

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/failed
	$(call model_check,link,models/link.m,,)
	$(call model_check,link_reset,models/link.m,$(LINK_RESET_CONFIG),)
	$(call model_check,buffer,models/buffer.m,,)
	$(call model_check,ring,models/ring.m,,)
	$(call model_check,link_no_input_rule,models/link.m,s/INPUT_RULE: 1;/INPUT_RULE: 0;/,failed input never accepted)
	$(call model_check,link_no_four_phase,models/link.m,s/FOUR_PHASE: 1;/FOUR_PHASE: 0;/,one side drives the data wires)
	$(call model_check,link_no_low_time,models/link.m,s/LOW_TIME: 1;/LOW_TIME: 0;/,deadlock)
	$(call model_check,link_no_owner_first,models/link.m,s/OWNER_FIRST: 1;/OWNER_FIRST: 0;/,owner gave up its turn three times)
	$(call model_check,link_no_reset_wait,models/link.m,$(LINK_RESET_CONFIG);s/RESET_WAIT: 1;/RESET_WAIT: 0;/,one side drives the data wires)
	$(call model_check,link_no_reset_quiet,models/link.m,$(LINK_RESET_CONFIG);s/RESET_QUIET: 1;/RESET_QUIET: 0;/,acknowledge before the last flit)
	$(call model_check,buffer_no_partner_mask,models/buffer.m,s/PARTNER_MASK: 1;/PARTNER_MASK: 0;/,phase partners granted together)
	$(call model_check,buffer_no_partner_claim,models/buffer.m,s/PARTNER_CLAIM: 1;/PARTNER_CLAIM: 0;/,phase partners never both written)
	$(call model_check,ring_no_age_limit,models/ring.m,s/AGE_LIMIT_ON: 1;/AGE_LIMIT_ON: 0;/,deadlock)
	@if [ -f $(MODEL_BUILD)/failed ]; then echo "model: failed: $$(cat $(MODEL_BUILD)/failed | tr '\n' ' ')"; exit 1; fi
	@echo "model: all runs as expected"
