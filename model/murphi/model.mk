# model checks of the crossbar, run outside CI:  make -f model/murphi/model.mk model
# needs Debian's rumur (apt-get update, then apt-get install rumur)

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= /var/cache/chancel-pyr/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
export MODEL_OUT MODEL_THREADS MODEL_TIMEOUT

MURPHI_RUN := $(MURPHI_DIR)/run_model.sh
MURPHI_MSG := $(MURPHI_DIR)/crossbar_msg.m
MURPHI_PIPE := $(MURPHI_DIR)/crossbar_pipe.m
PIPE_SMALL := WORDS=1 DATA_VALUES=1

# message model
MODEL_RUNS := msg msg_done_early msg_abort_early
msg_ARGS := $(MURPHI_MSG) pass -- --deadlock-detection stuck
msg_done_early_ARGS := $(MURPHI_MSG) "halo read a stale value" DONE_AFTER_HANDOFF=false ABORTS=false -- --deadlock-detection stuck
msg_abort_early_ARGS := $(MURPHI_MSG) "work command with reads outstanding" DONE_AFTER_HANDOFF=false -- --deadlock-detection stuck

# cycle model: the plan's rules, then each rule broken once
MODEL_RUNS += pipe pipe_data pipe_local
pipe_ARGS := $(MURPHI_PIPE) pass $(PIPE_SMALL)
pipe_data_ARGS := $(MURPHI_PIPE) pass OTHER_BANKS=false -- --no-liveness
pipe_local_ARGS := $(MURPHI_PIPE) pass $(PIPE_SMALL) OTHER_BANKS=false STALL_LIMIT=7 -- --no-liveness

MODEL_RUNS += pipe_queue3 pipe_return3 pipe_reads5 pipe_stall9 pipe_local6 pipe_push_every pipe_held_writes
pipe_queue3_ARGS := $(MURPHI_PIPE) "queue overflow" $(PIPE_SMALL) QUEUE_DEPTH=3 -- --no-liveness
pipe_return3_ARGS := $(MURPHI_PIPE) "return queue overflow" $(PIPE_SMALL) RETURN_DEPTH=3 -- --no-liveness
pipe_reads5_ARGS := $(MURPHI_PIPE) "return queue overflow" $(PIPE_SMALL) MAX_READS=5 -- --no-liveness
pipe_stall9_ARGS := $(MURPHI_PIPE) "stall held too long" $(PIPE_SMALL) STALL_LIMIT=9 -- --no-liveness
pipe_local6_ARGS := $(MURPHI_PIPE) "stall held too long" $(PIPE_SMALL) OTHER_BANKS=false STALL_LIMIT=6 -- --no-liveness
pipe_push_every_ARGS := $(MURPHI_PIPE) "out of order" $(PIPE_SMALL) PUSH_ONCE=false -- --no-liveness
pipe_held_writes_ARGS := $(MURPHI_PIPE) "stall held too long" $(PIPE_SMALL) WRITES_IN_STALL=false -- --no-liveness

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

# one run at a time, so each keeps its thread budget
model:
	@failed=0; \
	$(foreach run,$(MODEL_RUNS),$(MURPHI_RUN) $(run) $($(run)_ARGS) || failed=$$((failed + 1));) \
	echo "$$(( $(words $(MODEL_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed = 0

$(addprefix model-,$(MODEL_RUNS)): model-%:
	@$(MURPHI_RUN) $* $($*_ARGS)
