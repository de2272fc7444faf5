# Protocol models

# Each run has its own settings of the model's constants. The link run
# keeps lost flits, timeouts and a core reset at two requests, and the
# directory run drops them to reach three requests in the same time.
BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
CHECK = BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check.sh

DIRECTORY = REQUESTS=3 LOSSES=0 RESETS=0 TIMEOUTS=false

.PHONY: all messages-link messages-directory bank-pipeline as-written alternatives clean

all: messages-link messages-directory bank-pipeline

messages-link:
	$(CHECK) messages_link fwc_messages.m pass

messages-directory:
	$(CHECK) messages_directory fwc_messages.m pass $(DIRECTORY)

bank-pipeline:
	$(CHECK) bank_pipeline fwc_bank_pipeline.m pass

# Turn each fix off in turn: every run must fail with its counterexample.
as-written:
	$(CHECK) restart_stale_ack fwc_messages.m \
	  "block received a flit type it does not expect while running" \
	  RESET_CLEARS_WIRE=false
	$(CHECK) drain_behind_held_store fwc_messages.m \
	  'liveness property "every request completes" violated' \
	  $(DIRECTORY) DRAIN_STARTS_AT_ONCE=false
	$(CHECK) drain_behind_held_read_in_bank fwc_bank_pipeline.m \
	  'liveness property "every request completes and every drain finishes" violated' \
	  DRAIN_STARTS_AT_ONCE=false
	$(CHECK) fetch_done_before_last_fill fwc_bank_pipeline.m \
	  'invariant "only the drain touches a draining page" failed' \
	  DRAIN_WAITS_FOR_FILL=false
	$(CHECK) fill_halves_interleaved fwc_bank_pipeline.m \
	  'liveness property "every request completes and every drain finishes" violated' \
	  FILL_BY_HALF=false

# The other rule of each pair that closes a bank counterexample.
alternatives:
	$(CHECK) bank_fetch_ends_at_last_write fwc_bank_pipeline.m pass \
	  DRAIN_WAITS_FOR_FILL=false FETCH_ENDS_AT_LAST_WRITE=true
	$(CHECK) bank_line_beats_together fwc_bank_pipeline.m pass \
	  FILL_BY_HALF=false LINE_BEATS_TOGETHER=true

clean:
	rm -rf $(BUILD)
