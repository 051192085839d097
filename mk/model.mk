# ---------------------------------------------------------------------------
# model.mk  Murphi model checks of the protocol and slice pipeline
# ---------------------------------------------------------------------------

MODEL_DIR     := build/model
MODEL_NAMES   := cxp_protocol cxp_pipeline
MODEL_TIMEOUT := 300
RUMUR_FLAGS   := --threads 2 --deadlock-detection stuttering
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-tool model-expected

model: $(addprefix model-,$(MODEL_NAMES)) model-expected

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }

# ---------------------------------------------------------------------------
# Models that must pass
# ---------------------------------------------------------------------------

# A time-out or a crash leaves no "No error found" line, so it fails too.
model-%: formal/%.m model-tool
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log; \
	[ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log || \
	  { grep -A2 'error trace for the error' $(MODEL_DIR)/$*.log; echo "$*: FAIL"; exit 1; }
	@echo "$*: PASS"

# ---------------------------------------------------------------------------
# Expected failures
# ---------------------------------------------------------------------------

# Each variant turns one rule constant of a model to false. The verifier
# must then stop with an error whose text names the given property.
#   model, rule constant, variant name, expected text
MODEL_VARIANTS := \
  cxp_protocol,CHIPLET_DROPS_BEFORE_UP,no_chiplet_drop,ownership: \
  cxp_protocol,ACCEPT_ONLY_WHILE_ACTIVE,no_active_accept,ownership: \
  cxp_protocol,PROXY_WAITS_FOR_LINK_DOWN,no_link_down_wait,ownership: \
  cxp_protocol,ANSWER_AFTER_WRITE_BACK,no_answer_write_back_wait,data: \
  cxp_protocol,ACK_AFTER_WRITE_BACK,no_ack_write_back_wait,data: \
  cxp_protocol,ANSWER_AFTER_FILL_DATA,no_answer_fill_wait,data: \
  cxp_protocol,ACK_AFTER_FILL_DATA,no_ack_fill_wait,ownership: \
  cxp_protocol,HOME_TAKES_RESPONSES,no_free_response,deadlock \
  cxp_protocol,SNOOP_AFTER_NOTICE,no_notice_first,order: \
  cxp_pipeline,RESERVE_EB,no_eb_reserve,no.eviction-buffer.entry.in.C \
  cxp_pipeline,RESERVE_FIFO,no_fifo_reserve,FIFO.full.in.C \
  cxp_pipeline,BYPASS_REGISTER,no_bypass,bypass: \
  cxp_pipeline,ORDER_BIT,no_order_bit,order: \
  cxp_pipeline,MARK_IN_CHECK,no_mark_in_check,freed.twice \
  cxp_pipeline,INDEX_WITH_OWNER,no_owner_index,named.by.exactly.one.message \
  cxp_pipeline,RESERVE_BIQ,no_biq_reserve,queue.full.in.C \
  cxp_pipeline,SNOOP_TURN,no_snoop_turn,passed.over.twice \
  cxp_pipeline,BACK_INV_TURN,no_back_inv_turn,passed.over.twice \
  cxp_pipeline,RESET_CLEARS_BIQ,no_queue_reset,named.by.exactly.one.message

# A variant that breaks no property but must leave a cover point unreached:
# the verifier then exits 1 with that cover reported as not hit.
#   model, rule constant, variant name, cover text
MODEL_COVER_VARIANTS := \
  cxp_protocol,SEND_IN_ANY_ORDER,fixed_send_order,back-invalidate.sent.while.a.forwarded.snoop

model_field = $(word $(2),$(subst $(comma), ,$(1)))
comma := ,

define model_variant
model-expected-$(call model_field,$(1),3): formal/$(call model_field,$(1),1).m model-tool
	@mkdir -p $(MODEL_DIR)
	@variant=$(MODEL_DIR)/$(call model_field,$(1),1)_$(call model_field,$(1),3); \
	sed 's/^\(  $(call model_field,$(1),2) *: *\)true;/\1false;/' $$< > $$$$variant.m; \
	grep -q '^  $(call model_field,$(1),2) *: *false;' $$$$variant.m || \
	  { echo "$$$$variant: rule constant not found"; exit 1; }; \
	rumur $(RUMUR_FLAGS) --quiet --output $$$$variant.c $$$$variant.m && \
	cc $(MODEL_CFLAGS) -o $$$$variant $$$$variant.c -lpthread || exit 1; \
	timeout $(MODEL_TIMEOUT) $$$$variant > $$$$variant.log 2>&1; \
	status=$$$$?; \
	message=$$$$(grep -A2 'error trace for the error' $$$$variant.log | sed -n 3p); \
	if [ $$$$status -eq 1 ] && echo "$$$$message" | grep -q '$(call model_field,$(1),4)'; then \
	  echo "$$$$variant: fails as expected:$$$$message"; \
	else \
	  echo "$$$$variant: expected '$(call model_field,$(1),4)', got exit $$$$status:$$$$message"; exit 1; \
	fi

model-expected: model-expected-$(call model_field,$(1),3)
endef

$(foreach variant,$(MODEL_VARIANTS),$(eval $(call model_variant,$(variant))))

define model_cover_variant
model-expected-$(call model_field,$(1),3): formal/$(call model_field,$(1),1).m model-tool
	@mkdir -p $(MODEL_DIR)
	@variant=$(MODEL_DIR)/$(call model_field,$(1),1)_$(call model_field,$(1),3); \
	sed 's/^\(  $(call model_field,$(1),2) *: *\)true;/\1false;/' $$< > $$$$variant.m; \
	grep -q '^  $(call model_field,$(1),2) *: *false;' $$$$variant.m || \
	  { echo "$$$$variant: rule constant not found"; exit 1; }; \
	rumur $(RUMUR_FLAGS) --quiet --output $$$$variant.c $$$$variant.m && \
	cc $(MODEL_CFLAGS) -o $$$$variant $$$$variant.c -lpthread || exit 1; \
	timeout $(MODEL_TIMEOUT) $$$$variant > $$$$variant.log 2>&1; \
	status=$$$$?; \
	if [ $$$$status -eq 1 ] && grep -q 'cover ".*$(call model_field,$(1),4).*" not hit' $$$$variant.log \
	   && ! grep -q 'error trace for the error' $$$$variant.log; then \
	  echo "$$$$variant: cover not hit, as expected"; \
	else \
	  echo "$$$$variant: expected cover '$(call model_field,$(1),4)' not hit, got exit $$$$status"; exit 1; \
	fi

model-expected: model-expected-$(call model_field,$(1),3)
endef

$(foreach variant,$(MODEL_COVER_VARIANTS),$(eval $(call model_cover_variant,$(variant))))
