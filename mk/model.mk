# BANK HANDOFF MODELS
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_RUN := model/murphi/run.sh
HANDOFF_MSG := model/murphi/handoff_msg.m
HANDOFF_PIPE := model/murphi/handoff_pipe.m

.PHONY: model-tools model-handoff model-mutants

# rumur comes from Debian; apt-get needs root, as on the build machines
model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur not installed"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

model-handoff: model-tools
	$(MURPHI_RUN) $(HANDOFF_MSG) $(MURPHI_BUILD) handoff_msg pass
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) handoff_pipe_k2 pass -DSET_BLOCKS=2
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) handoff_pipe_k1 pass -DSET_BLOCKS=1 -DPIPE_LIVENESS

# Each planted fault must be reported by one of the named checks.
model-mutants: model-tools
	$(MURPHI_RUN) $(HANDOFF_MSG) $(MURPHI_BUILD) msg_qr_reset_publishes \
		"(reader applies a mixed, partial or pre-relock set|set intact)" -DBUG_QR_RESET_PUBLISHES
	$(MURPHI_RUN) $(HANDOFF_MSG) $(MURPHI_BUILD) msg_ignore_frozen \
		"(weight bank written while a reader holds it|set intact)" -DBUG_IGNORE_FROZEN
	$(MURPHI_RUN) $(HANDOFF_MSG) $(MURPHI_BUILD) msg_relock_keeps_job \
		"(reader applies a mixed, partial or pre-relock set|set intact)" -DBUG_RELOCK_KEEPS_JOB
	$(MURPHI_RUN) $(HANDOFF_MSG) $(MURPHI_BUILD) msg_pilot_over_reading \
		"(channel bank written while the QR engine reads it|one set in progress)" -DBUG_PILOT_OVER_READING
	$(MURPHI_RUN) $(HANDOFF_MSG) $(MURPHI_BUILD) msg_pre_ignores_frozen \
		'liveness property "readers reach the newest set" violated' -DBUG_PRE_IGNORES_FROZEN
	$(MURPHI_RUN) $(HANDOFF_MSG) $(MURPHI_BUILD) msg_go_needs_both_free \
		'liveness property "channel sets are consumed" violated' -DBUG_GO_NEEDS_BOTH_FREE
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) pipe_ignore_load \
		"(weight bank written while a reader holds it|set intact)" -DBUG_IGNORE_LOAD
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) pipe_abort_keeps_stale \
		"(reader applies a mixed, partial or pre-relock set|set intact)" -DBUG_ABORT_KEEPS_STALE
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) pipe_relock_keeps_job \
		"(reader applies a mixed, partial or pre-relock set|set intact)" -DBUG_RELOCK_KEEPS_JOB
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) pipe_early_done \
		"done in flight belongs to the core's job" -DBUG_EARLY_DONE
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) pipe_qr_other_bank \
		"QR job is the core's job" -DBUG_QR_OTHER_BANK
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) pipe_forget_live \
		"read of undefined value" -DBUG_FORGET_LIVE
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) pipe_pre_ignores_frozen \
		'liveness property "readers reach the newest set" violated' \
		-DBUG_PRE_IGNORES_FROZEN -DSET_BLOCKS=1 -DPIPE_LIVENESS
	$(MURPHI_RUN) $(HANDOFF_PIPE) $(MURPHI_BUILD) pipe_go_needs_both_free \
		'liveness property "channel sets are consumed" violated' \
		-DBUG_GO_NEEDS_BOTH_FREE -DSET_BLOCKS=1 -DPIPE_LIVENESS

MODEL_TARGETS += model-handoff model-mutants
