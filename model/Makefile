# ===========================================================================
# Makefile : Cobar-MOB protocol model runs
# ===========================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300
CHECK    = BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check.sh

# Covers that a run cannot reach with its program shape
NO_GIVE_UP    = load gives up its hold on a drained store|load that gave up its hold enters without an entry
NO_PORT_CASES = forward read loses the read port to another bank|drain read waits for a forward read|$(NO_GIVE_UP)
NO_DRAIN_PORT = $(NO_PORT_CASES)|forward read loses the read port to the drain
ONE_CLUSTER   = forward read loses the read port to another bank|drain read waits for a forward read|forward read loses the read port to the drain|acknowledgement of a flushed operation discarded|store meets a load of its own bundle|store finds a younger load|two requests for one bank in one cycle
STORES_ONLY  := $(ONE_CLUSTER)|$(NO_GIVE_UP)|commit and flush in one cycle|flush withdraws a held response
STORES_ONLY  := $(STORES_ONLY)|load finds no free entry|load picks a drained store|partial overlap replays
STORES_ONLY  := $(STORES_ONLY)|load picks a store whose entry is freed at this edge|parity error on a forward read
STORES_ONLY  := $(STORES_ONLY)|response dropped at a busy output register|drain handshake while a flush is applied
STORES_ONLY  := $(STORES_ONLY)|store waits in its input register for an entry|drained store retained for a waiting load

# Program shapes of the bank pipeline runs
STORE_LOAD = LOADS0=false STORES1=false
PAIRS      = OPERATIONS=2 $(STORE_LOAD)
THREE      = $(STORE_LOAD) BANKS_USED=1
MIXED      = OPERATIONS=2 BANKS_USED=1
QUEUE      = RESERVE=1 LOADS1=false STORES1=false BANKS_USED=1
DRAIN      = DEPTH=4 RESERVE=1 LOADS0=false LOADS1=false STORES1=false BANKS_USED=1

.PHONY: all messages bank broken findings clean

all: messages bank

# ---------------------------------------------------------------------------
# Models as specified
# ---------------------------------------------------------------------------

messages:
	$(CHECK) mob_messages messages_pairs pass OPERATIONS=2
	$(CHECK) mob_messages messages_three pass BANKS=1 PROGRESS=false MISPREDICTS=false

bank:
	UNHIT="$(NO_DRAIN_PORT)" $(CHECK) mob_bank bank_pairs pass $(PAIRS)
	UNHIT="$(NO_PORT_CASES)" $(CHECK) mob_bank bank_three pass $(THREE)
	UNHIT="$(NO_DRAIN_PORT)" $(CHECK) mob_bank bank_mixed pass $(MIXED)
	UNHIT="$(ONE_CLUSTER)" $(CHECK) mob_bank bank_queue pass $(QUEUE)
	UNHIT="$(STORES_ONLY)" $(CHECK) mob_bank bank_drain pass $(DRAIN)

# ---------------------------------------------------------------------------
# Deliberately broken: drained stores leave at once. Expected to fail and
# print the counterexample, on one thread so that it repeats exactly.
# ---------------------------------------------------------------------------

broken: THREADS = 1
broken:
	$(CHECK) mob_messages broken_retention pass OPERATIONS=2 RETENTION=false

# ---------------------------------------------------------------------------
# Findings and confirmations: each run restores one failing rule and must
# stop on its error. One thread makes the search order, and so the
# counterexample, repeat exactly.
# ---------------------------------------------------------------------------

findings: THREADS = 1
findings:
	$(CHECK) mob_messages f1_window "fail:cache equals sequential memory" OPERATIONS=2 WINDOW=4
	$(CHECK) mob_messages f2_drain_order "fail:committed load differs" BANKS=1 PROGRESS=false MISPREDICTS=false FREE_IN_ORDER=false
	$(CHECK) mob_messages f3_held_commit "fail:flush withdraws the response of a committed load" OPERATIONS=2 HELD_COMMIT=false
	$(CHECK) mob_bank f4_ack_mask "fail:acknowledgement with no operation outstanding" $(PAIRS) ACK_MASK=false
	$(CHECK) mob_bank f5_drain_cancel "fail:cache equals sequential memory" $(DRAIN) DRAIN_CANCEL=false
	$(CHECK) mob_bank f6_settle_give_up "fail:committed load differs" $(MIXED) SETTLE_GIVE_UP=false
	$(CHECK) mob_bank c1_give_up "fail:deadlock" $(QUEUE) GIVE_UP=false
	$(CHECK) mob_bank c2_ack_e4 "fail:load commits without a forward or no-match response" $(PAIRS) ACK_AT_E4=true
	$(CHECK) mob_bank c3_release "fail:forward read of a released queue slot" $(THREE) RELEASE=3
	$(CHECK) mob_bank c4_retention "fail:committed load differs" $(PAIRS) RETENTION=false
	$(CHECK) mob_messages c5_same_bundle "fail:committed load differs" OPERATIONS=2 SAME_BUNDLE=false

clean:
	rm -rf $(BUILD)
