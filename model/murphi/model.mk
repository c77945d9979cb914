# Murphi protocol models, run by `make model` outside CI

MODEL_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))
# Outputs go to the build folder outside the checkout
LLR_BUILD ?= $(HOME)/.cache/llr
MODEL_BUILD ?= $(LLR_BUILD)/murphi
MODEL_TIME ?= 300
MODEL_THREADS ?= 4
RUMUR_FLAGS := --deadlock-detection stuck --max-errors 1 --threads $(MODEL_THREADS)

# The message model runs in nine sizes. Each size changes constants of the one source.
# The two lapped runs take a peer that breaks the admission rule at set index 2.
MODEL_RUNS := messages_loss messages_restart messages_peer messages_filler pipeline messages_lapped pipeline_lapped \
  messages_twice_distinct messages_peer_twice_distinct messages_twice messages_peer_twice messages_thrice \
  messages_peer_thrice messages_thrice_line messages_peer_thrice_line messages_thrice_loss messages_peer_thrice_loss \
  messages_cleared messages_peer_cleared messages_cleared_loss messages_peer_cleared_loss
messages_loss_SOURCE := llr_messages
messages_loss_EDIT :=
messages_restart_SOURCE := llr_messages
messages_restart_EDIT := -e 's/^  RESETS_A: 0;/  RESETS_A: 1;/'
messages_peer_SOURCE := llr_messages
messages_peer_EDIT := -e 's/^  RESETS_B: 0;/  RESETS_B: 1;/'
messages_filler_SOURCE := llr_messages
messages_filler_EDIT := -e 's/^  FILLERS: false;/  FILLERS: true;/' -e 's/^  LOSSES: 2;/  LOSSES: 1;/'
pipeline_SOURCE := llr_pipeline
pipeline_EDIT :=
messages_lapped_SOURCE := llr_messages
messages_lapped_EDIT := -e 's/^  RULE_ADMIT: true;/  RULE_ADMIT: false;/'
pipeline_lapped_SOURCE := llr_pipeline
pipeline_lapped_EDIT := -e 's/^  RULE_ADMIT: true;/  RULE_ADMIT: false;/' -e 's/^  LOSSES: 3;/  LOSSES: 2;/'

# One port is reset twice and picks first set 0 or 1 at each reset. One loss only, to
# stay within MODEL_TIME. The distinct runs take the other first set at the second reset.
messages_twice_SOURCE := llr_messages
messages_twice_EDIT := -e 's/^  RESETS_A: 0;/  RESETS_A: 2;/' -e 's/^  FIRST_SETS: 1;/  FIRST_SETS: 2;/' \
  -e 's/^  LOSSES: 2;/  LOSSES: 1;/'
messages_peer_twice_SOURCE := llr_messages
messages_peer_twice_EDIT := -e 's/^  RESETS_B: 0;/  RESETS_B: 2;/' -e 's/^  FIRST_SETS: 1;/  FIRST_SETS: 2;/' \
  -e 's/^  LOSSES: 2;/  LOSSES: 1;/'
NEW_BASES_EDIT := -e 's/^  NEW_BASES: false;/  NEW_BASES: true;/'
messages_twice_distinct_SOURCE := llr_messages
messages_twice_distinct_EDIT := $(messages_twice_EDIT) $(NEW_BASES_EDIT)
messages_peer_twice_distinct_SOURCE := llr_messages
messages_peer_twice_distinct_EDIT := $(messages_peer_twice_EDIT) $(NEW_BASES_EDIT)

# One port is reset three times. messages_thrice and messages_peer_thrice find both lines
# empty at the third reset, the line runs drop that condition, and the loss runs allow one
# loss as well.
QUIET_EDIT := -e 's/^  QUIET_FROM: 0;/  QUIET_FROM: 3;/'
messages_thrice_line_SOURCE := llr_messages
messages_thrice_line_EDIT := -e 's/^  RESETS_A: 0;/  RESETS_A: 3;/' -e 's/^  FIRST_SETS: 1;/  FIRST_SETS: 2;/' \
  -e 's/^  LOSSES: 2;/  LOSSES: 0;/'
messages_thrice_SOURCE := llr_messages
messages_thrice_EDIT := $(messages_thrice_line_EDIT) $(QUIET_EDIT)
messages_thrice_loss_SOURCE := llr_messages
messages_thrice_loss_EDIT := $(messages_thrice_line_EDIT) -e 's/^  LOSSES: 0;/  LOSSES: 1;/'
messages_thrice_loss_TIME := 1200
messages_peer_thrice_line_SOURCE := llr_messages
messages_peer_thrice_line_EDIT := -e 's/^  RESETS_B: 0;/  RESETS_B: 3;/' -e 's/^  FIRST_SETS: 1;/  FIRST_SETS: 2;/' \
  -e 's/^  LOSSES: 2;/  LOSSES: 0;/'
messages_peer_thrice_SOURCE := llr_messages
messages_peer_thrice_EDIT := $(messages_peer_thrice_line_EDIT) $(QUIET_EDIT)
messages_peer_thrice_loss_SOURCE := llr_messages
messages_peer_thrice_loss_EDIT := $(messages_peer_thrice_line_EDIT) -e 's/^  LOSSES: 0;/  LOSSES: 1;/'
messages_peer_thrice_loss_TIME := 2400

# The three resets of the line runs, any of them a reset of both domains, which clears
# the epoch and starts the quiet time.
CLEARS_A_EDIT := -e 's/^  CLEARS_A: 0;/  CLEARS_A: 3;/'
CLEARS_B_EDIT := -e 's/^  CLEARS_B: 0;/  CLEARS_B: 3;/'
messages_cleared_SOURCE := llr_messages
messages_cleared_EDIT := $(messages_thrice_line_EDIT) $(CLEARS_A_EDIT)
messages_peer_cleared_SOURCE := llr_messages
messages_peer_cleared_EDIT := $(messages_peer_thrice_line_EDIT) $(CLEARS_B_EDIT)
messages_peer_cleared_TIME := 1800
messages_cleared_loss_SOURCE := llr_messages
messages_cleared_loss_EDIT := $(messages_thrice_loss_EDIT) $(CLEARS_A_EDIT)
messages_cleared_loss_TIME := 3600
# The liveness proof of the last size would take hours, so that run checks the safety
# properties only. messages_peer_cleared proves liveness with the same resets.
SAFETY_EDIT := -e '/^liveness /,+1d'
messages_peer_cleared_loss_SOURCE := llr_messages
messages_peer_cleared_loss_EDIT := $(messages_peer_thrice_loss_EDIT) $(CLEARS_B_EDIT) $(SAFETY_EDIT)
messages_peer_cleared_loss_TIME := 3600

# Release 1.1's rule, F held through every wait, with the same peer. make model-stall
# runs it, and it passes only when the verifier ends with the liveness property violated.
messages_stall_SOURCE := llr_messages
messages_stall_EDIT := $(messages_lapped_EDIT) -e 's/^  RULE_LAPPED: true;/  RULE_LAPPED: false;/'
messages_stall_EXPECT := liveness property "progress: everything sent is acknowledged" violated

# The older restart rules, each in the run that shows it failing. Release 1.4's rule,
# restart_ack taken as it comes, is also the epoch rule without its comparison.
# Release 1.5's takes it only after our own announcement, and the ack rule only when
# its ack is our own base, which fails as soon as both resets announce the same base.
# Release 1.6's epoch flips at every reset that follows an announcement and is never
# confirmed. make model-answer passes only when each verifier stops on the violation given.
OLD_EPOCH_EDIT := -e 's/^  RULE_CONFIRM: true;/  RULE_CONFIRM: false;/'
ANSWER_ANY_EDIT := -e 's/^  RULE_ANSWER: ANSWER_EPOCH;/  RULE_ANSWER: ANSWER_ANY;/' $(OLD_EPOCH_EDIT)
ANSWER_ANNOUNCED_EDIT := -e 's/^  RULE_ANSWER: ANSWER_EPOCH;/  RULE_ANSWER: ANSWER_ANNOUNCED;/' $(OLD_EPOCH_EDIT)
ANSWER_BASE_EDIT := -e 's/^  RULE_ANSWER: ANSWER_EPOCH;/  RULE_ANSWER: ANSWER_BASE;/' $(OLD_EPOCH_EDIT)
STALE_ACK := unexpected: acknowledge of a sequence never sent
STALE_BASE := invariant "restart: A resolves from the latest base of B" failed
ANSWER_RUNS := messages_answer messages_announced messages_base messages_answer_peer messages_announced_peer \
  messages_base_peer messages_flip messages_flip_peer messages_epoch_line messages_epoch_loss messages_epoch_peer \
  messages_epoch_cleared messages_epoch_cleared_peer messages_no_quiet messages_clear_confirmed
messages_answer_SOURCE := llr_messages
messages_answer_EDIT := $(messages_twice_distinct_EDIT) $(ANSWER_ANY_EDIT)
messages_answer_EXPECT := $(STALE_ACK)
messages_announced_SOURCE := llr_messages
messages_announced_EDIT := $(messages_twice_distinct_EDIT) $(ANSWER_ANNOUNCED_EDIT)
messages_announced_EXPECT := $(STALE_ACK)
messages_base_SOURCE := llr_messages
messages_base_EDIT := $(messages_twice_EDIT) $(ANSWER_BASE_EDIT)
messages_base_EXPECT := $(STALE_ACK)
messages_answer_peer_SOURCE := llr_messages
messages_answer_peer_EDIT := $(messages_peer_twice_distinct_EDIT) $(ANSWER_ANY_EDIT)
messages_answer_peer_EXPECT := $(STALE_BASE)
messages_announced_peer_SOURCE := llr_messages
messages_announced_peer_EDIT := $(messages_peer_twice_distinct_EDIT) $(ANSWER_ANNOUNCED_EDIT)
messages_announced_peer_EXPECT := $(STALE_BASE)
messages_base_peer_SOURCE := llr_messages
messages_base_peer_EDIT := $(messages_peer_twice_EDIT) $(ANSWER_BASE_EDIT)
messages_base_peer_EXPECT := invariant "window: receiver resolves only what was sent" failed

# The epoch flipped at every reset, which returns it to the value of the stale answer
# after two resets in a row.
FLIP_EDIT := -e 's/^  RULE_FLIP: true;/  RULE_FLIP: false;/' $(OLD_EPOCH_EDIT)
messages_flip_SOURCE := llr_messages
messages_flip_EDIT := $(messages_thrice_EDIT) $(FLIP_EDIT)
messages_flip_EXPECT := $(STALE_ACK)
messages_flip_peer_SOURCE := llr_messages
messages_flip_peer_EDIT := $(messages_peer_thrice_EDIT) $(FLIP_EDIT)
messages_flip_peer_EXPECT := $(STALE_BASE)

# Release 1.6's rule at the sizes where it stops: a third reset with the middle epoch
# still on the line or lost, and resets of both domains, which set the epoch to 0.
messages_epoch_line_SOURCE := llr_messages
messages_epoch_line_EDIT := $(messages_thrice_line_EDIT) $(OLD_EPOCH_EDIT)
messages_epoch_line_EXPECT := $(STALE_ACK)
messages_epoch_loss_SOURCE := llr_messages
messages_epoch_loss_EDIT := $(messages_thrice_loss_EDIT) $(QUIET_EDIT) $(OLD_EPOCH_EDIT)
messages_epoch_loss_EXPECT := $(STALE_ACK)
messages_epoch_peer_SOURCE := llr_messages
messages_epoch_peer_EDIT := $(messages_peer_thrice_line_EDIT) $(OLD_EPOCH_EDIT)
messages_epoch_peer_EXPECT := $(STALE_BASE)
NO_QUIET_EDIT := -e 's/^  RULE_QUIET: true;/  RULE_QUIET: false;/'
messages_epoch_cleared_SOURCE := llr_messages
messages_epoch_cleared_EDIT := $(messages_cleared_EDIT) $(OLD_EPOCH_EDIT) $(NO_QUIET_EDIT)
messages_epoch_cleared_EXPECT := $(STALE_ACK)
messages_epoch_cleared_peer_SOURCE := llr_messages
messages_epoch_cleared_peer_EDIT := $(messages_peer_cleared_EDIT) $(OLD_EPOCH_EDIT) $(NO_QUIET_EDIT)
messages_epoch_cleared_peer_EXPECT := $(STALE_BASE)

# The current rule without one of its parts at a reset of both domains: no quiet time,
# or an epoch left confirmed by the clear.
messages_no_quiet_SOURCE := llr_messages
messages_no_quiet_EDIT := $(messages_cleared_EDIT) $(NO_QUIET_EDIT)
messages_no_quiet_EXPECT := $(STALE_ACK)
messages_clear_confirmed_SOURCE := llr_messages
messages_clear_confirmed_EDIT := $(messages_cleared_EDIT) -e 's/^  CLEAR_UNCONFIRMED: true;/  CLEAR_UNCONFIRMED: false;/'
messages_clear_confirmed_EXPECT := $(STALE_ACK)

.PHONY: model model-tools model-stall model-answer model-force
.SECONDARY: $(foreach run,$(MODEL_RUNS) messages_stall $(ANSWER_RUNS),$(addprefix $(MODEL_BUILD)/$(run),.m .c .verifier))
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.result)
	@cat $^

model-stall: $(MODEL_BUILD)/messages_stall.failure

model-answer: $(ANSWER_RUNS:%=$(MODEL_BUILD)/%.failure)

# A run that must fail runs on every call.
model-force:

# rumur comes from the distribution
model-tools:
	@command -v rumur >/dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }

.SECONDEXPANSION:
$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)$$($$*_SOURCE).m $(lastword $(MAKEFILE_LIST))
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $($*_EDIT) $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, and a run cut by the time limit fails too
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model check $*"
	@/usr/bin/time -f '%e s elapsed' timeout $(or $($*_TIME),$(MODEL_TIME)) $< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -40 $(MODEL_BUILD)/$*.log; echo "$*: model check failed"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || { tail -20 $(MODEL_BUILD)/$*.log; echo "$*: no clean result"; exit 1; }
	@{ echo "$*:"; grep -E 'states, |elapsed' $(MODEL_BUILD)/$*.log; } | tee $@.tmp && mv $@.tmp $@

$(MODEL_BUILD)/%.failure: $(MODEL_BUILD)/%.verifier model-force
	@rm -f $@
	@echo "model check $*, expected to fail"
	@/usr/bin/time -f '%e s elapsed' timeout $(MODEL_TIME) $< > $(MODEL_BUILD)/$*.log 2>&1; test $$? -eq 1 || \
	  { tail -20 $(MODEL_BUILD)/$*.log; echo "$*: the verifier did not stop on an error"; exit 1; }
	@grep -qF '$($*_EXPECT)' $(MODEL_BUILD)/$*.log || \
	  { grep -E 'failed|violated' $(MODEL_BUILD)/$*.log; echo "$*: not the expected violation"; exit 1; }
	@grep -E 'failed|violated|states, |elapsed' $(MODEL_BUILD)/$*.log | tee $@
