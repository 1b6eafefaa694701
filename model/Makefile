OUT ?= ../build/model
STEP ?= all
VERIFIER_THREADS ?= 2
RUN = OUT=$(OUT) STEP=$(STEP) VERIFIER_THREADS=$(VERIFIER_THREADS) sh run.sh

# a counterexample is searched on one thread, so that its trace is the same on every run
TRACE = OUT=$(OUT) STEP=$(STEP) VERIFIER_THREADS=1 sh run.sh

roam = THREADS=3 FLITS=2 NETWORK_RESET=false
reset = THREADS=3 FLITS=2 NETWORK_RESET=true PROGRESS=false
polling = POLLING=true THREADS=5 FLITS=2 OVERFLOW_DEPTH=1 NETWORK_RESET=false
registers = SLOTS=4 BUFFER=2
packer = SLOTS=4 BUFFER=4 PROGRESS=false
small = SLOTS=3 BUFFER=4

message_runs = message-roam message-reset message-reset-progress message-flits5 message-polling \
	message-no-eviction message-spill-any-slot message-no-spill \
	message-init-drops-entering message-net-in-cut-through
pipeline_runs = pipeline-registers pipeline-registers-buffer3 pipeline-packer pipeline-packer-progress \
	pipeline-readback pipeline-egress-stalls pipeline-no-pack-guard \
	pipeline-remote-writes \
	pipeline-no-hold-rule pipeline-no-pick-guard pipeline-remote-writes-no-pack-guard \
	pipeline-short-pack-hold pipeline-no-six-cycle-case
flits_runs = message-flits5-no-eviction message-flits5-spill-any-slot message-flits5-no-spill \
	message-flits5-init-drops-entering message-flits5-net-in-cut-through

.PHONY: all message pipeline flits flits-runs clean $(message_runs) $(pipeline_runs) $(flits_runs)

# verifiers compile two at a time, and then run one at a time
all:
	rm -f $(OUT)/summary.txt
	$(MAKE) -j2 STEP=build message pipeline
	$(MAKE) -j1 STEP=check message pipeline

message: $(message_runs)

pipeline: $(pipeline_runs)

flits:
	$(MAKE) -j2 STEP=build flits-runs
	$(MAKE) -j1 STEP=check flits-runs

flits-runs: $(flits_runs)

# message level
message-roam:
	$(RUN) $@ message pass $(roam)

message-reset:
	$(RUN) $@ message pass $(reset)

message-reset-progress:
	$(RUN) $@ message pass THREADS=2 FLITS=2 NETWORK_RESET=true

message-flits5:
	$(RUN) $@ message pass THREADS=2 FLITS=5 NETWORK_RESET=true

message-polling:
	$(RUN) $@ message pass $(polling)

message-no-eviction:
	$(TRACE) $@ message 'liveness property "every thread ends" violated' $(polling) EVICTION=false

message-spill-any-slot:
	$(TRACE) $@ message deadlock $(polling) SPILL_ON_ENABLED_SLOT=false

message-no-spill:
	$(TRACE) $@ message deadlock $(polling) SPILL=false

message-init-drops-entering:
	$(TRACE) $@ message 'head flit inside a context' $(reset) NET_INIT_KEEPS_ENTERING=false

message-net-in-cut-through:
	$(TRACE) $@ message 'head flit inside a context' $(reset) NET_IN_WHOLE_CONTEXT=false

# the message-level counterexamples again with five flits a context
message-flits5-no-eviction:
	$(RUN) $@ message 'liveness property "every thread ends" violated' $(polling) FLITS=5 EVICTION=false

message-flits5-spill-any-slot:
	$(RUN) $@ message deadlock $(polling) FLITS=5 SPILL_ON_ENABLED_SLOT=false

message-flits5-no-spill:
	$(RUN) $@ message deadlock $(polling) FLITS=5 SPILL=false

message-flits5-init-drops-entering:
	$(RUN) $@ message 'head flit inside a context' $(reset) FLITS=5 NET_INIT_KEEPS_ENTERING=false

message-flits5-net-in-cut-through:
	$(RUN) $@ message 'head flit inside a context' $(reset) FLITS=5 NET_IN_WHOLE_CONTEXT=false

# pipeline
pipeline-registers:
	$(RUN) $@ pipeline pass $(registers)

pipeline-registers-buffer3:
	$(RUN) $@ pipeline pass SLOTS=4 BUFFER=3 PROGRESS=false

pipeline-packer:
	$(RUN) $@ pipeline pass $(packer)

pipeline-packer-progress:
	$(RUN) $@ pipeline pass $(small)

pipeline-readback:
	$(RUN) $@ pipeline pass SLOTS=3 BUFFER=2 READBACK=true

pipeline-egress-stalls:
	$(RUN) $@ pipeline pass $(small) EGRESS_STALLS=true PROGRESS=false

# the pack guard never acts while the pick guard holds, so this run must pass
pipeline-no-pack-guard:
	$(RUN) $@ pipeline pass $(packer) PACK_GUARD=false

pipeline-no-hold-rule:
	$(TRACE) $@ pipeline 'pending-write buffer overflow' $(registers) HOLD_RULE=false PROGRESS=false

pipeline-no-pick-guard:
	$(TRACE) $@ pipeline 'stale register read' $(small) PICK_GUARD=false PENDING_INVARIANTS=false PROGRESS=false

# planted fault, a pass before move that writes its register, which only the pack guard catches
pipeline-remote-writes:
	$(RUN) $@ pipeline pass $(small) REMOTE_WRITES=true PROGRESS=false

pipeline-remote-writes-no-pack-guard:
	$(TRACE) $@ pipeline 'stale register packed' $(small) REMOTE_WRITES=true PACK_GUARD=false PENDING_INVARIANTS=false PROGRESS=false

pipeline-short-pack-hold:
	$(TRACE) $@ pipeline 'packer word missing when due' $(packer) PACK_LEAD=2

pipeline-no-six-cycle-case:
	$(TRACE) $@ pipeline 'packer word missing when due' $(small) SIX_CYCLE_CASE=false PROGRESS=false

clean:
	rm -rf $(OUT)
