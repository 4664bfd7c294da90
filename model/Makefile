# Protocol models, checked with rumur. Scopes run one after another.

BUILD   ?= ../build
OUT     := $(BUILD)/model
MODEL_THREADS ?= 2
export MODEL_THREADS

MESSAGES = punata_messages.m
PIPELINE = punata_pipeline.m

# message model scopes
fence         = $(MESSAGES) RECLASSIFY=false
reclass_store = $(MESSAGES) RECLASSIFY=true TRACK_OTHER=false ACQUIRE=false RELEASE=false \
                MESSAGE_LIMIT=1 SECOND_PAGE=1 START_CLASS=PRIVATE
reclass_other = $(MESSAGES) RECLASSIFY=true TRACK_STORE=false RELEASE=false \
                MESSAGE_LIMIT=1 SECOND_PAGE=1 START_CLASS=PRIVATE
reclass_fence = $(MESSAGES) RECLASSIFY=true TRACK_STORE=false TRACK_OTHER=false \
                MESSAGE_LIMIT=1 SECOND_PAGE=1 START_CLASS=PRIVATE

# pipeline model scopes
tracker_ways  = $(PIPELINE) TRACKER_PART=true MERGE_PART=false ROW_COUNT=1 WAY_COUNT=2
tracker_rows  = $(PIPELINE) TRACKER_PART=true MERGE_PART=false ROW_COUNT=2 WAY_COUNT=1
merge         = $(PIPELINE) TRACKER_PART=false MERGE_PART=true

SCOPES = fence reclass_store reclass_other reclass_fence tracker_ways tracker_rows merge

# Each rule of the specification, turned off in the scope that exercises it.
# The check must then find a counterexample.
RULES = \
  fence:RELEASE_AFTER_PORTS fence:RELEASE_COUNTS_OLDER_WRITES \
  fence:RELEASE_COUNTS_UNTIL_ANSWERED fence:INVALIDATE_WAITS_FOR_FILL \
  fence:MISS_AFTER_OWN_WRITES fence:FILL_AFTER_UPDATES fence:WRITEBACK_AFTER_STORES \
  fence:WRITEBACK_CLOSES_ENTRY fence:SAME_LINE_CHAIN \
  reclass_store:PAGE_ANSWER_AFTER_WRITEBACKS reclass_store:PAGE_ANSWER_AFTER_STORES \
  reclass_store:SNAPSHOT_AT_ANSWER reclass_store:CLASS_AT_RESPONSE \
  reclass_other:UNSHARE_INVALIDATES \
  tracker_ways:UPDATE_FORWARDING tracker_ways:WALKER_SHARES_BANK \
  tracker_ways:WALK_AFTER_UPDATES tracker_ways:LS_READY_MARGIN \
  tracker_ways:INSTALL_LEAVES_ROOM \
  tracker_rows:UPDATE_FORWARDING tracker_rows:WALKER_SHARES_BANK \
  merge:DRAIN_READ_GAP=1 merge:STORE_WAITS_AT_FIRST_STAGE \
  merge:WRITEBACK_WAITS_FOR_STORES merge:WRITEBACK_CLOSES_ENTRY \
  merge:LATE_STORE_OPENS_CLOSED merge:RELEASE_WAITS_FOR_STAGES merge:SAME_LINE_CHAIN

# Rules whose removal the models accept at these scopes. They are run and
# listed, and the target fails if one of them starts to give a
# counterexample, so that this list is kept true.
UNNEEDED = tracker_ways:WALKER_FORWARDING tracker_rows:WALKER_FORWARDING \
  tracker_ways:INSTALL_FIRST tracker_ways:L2_SAME_WAY_RULE merge:ALLOCATE_CLEARS_VALID

# $(call replay,needed or unneeded,SCOPE:CONSTANT or SCOPE:CONSTANT=VALUE)
define replay
./replay_rule.sh $(1) $(firstword $($(word 1,$(subst :, ,$(2))))) $(OUT)/rules \
  $(subst :,_,$(firstword $(subst =, ,$(2)))) \
  $(wordlist 2,99,$($(word 1,$(subst :, ,$(2))))) \
  $(if $(findstring =,$(2)),$(word 2,$(subst :, ,$(2))),$(word 2,$(subst :, ,$(2)))=false)
endef

.PHONY: all rules clean
all:
	@status=0; \
	$(foreach s,$(SCOPES),./run_scope.sh $(firstword $($(s))) $(OUT) $(s) $(wordlist 2,99,$($(s))) || status=1; ) \
	if [ $$status -ne 0 ]; then echo "model: a scope failed"; fi; \
	exit $$status

rules:
	@status=0; \
	$(foreach r,$(RULES),$(call replay,needed,$(r)) || status=1; ) \
	$(foreach r,$(UNNEEDED),$(call replay,unneeded,$(r)) || status=1; ) \
	if [ $$status -ne 0 ]; then echo "model rules: a rule check failed"; fi; \
	exit $$status

clean:
	rm -rf $(OUT)
