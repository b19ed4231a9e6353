# Stage keys

# A stage names its key file, build/LEVEL/keys/STAGE.key, as a prerequisite
# in place of its scripts, constraints and settings. The key holds each
# setting's value and each file's digest, and is rewritten only when that
# text changes, so a touch or a fresh checkout redoes nothing.
stage_keys :=

# Declare a stage's key as LEVEL_STAGE_key: $(call stage_key,LEVEL,STAGE,FILES,SETTINGS)
stage_key = $(if $(filter-out $(wildcard $(3)),$(3)),$(error key of $(1) $(2): no file $(filter-out $(wildcard $(3)),$(3))))$(eval \
  $(1)_$(2)_key := build/$(1)/keys/$(2).key)$(eval \
  stage_keys += $(1)/keys/$(2))$(eval \
  stage_key_files.$(1)/keys/$(2) := $(strip $(3)))$(eval \
  stage_key_settings.$(1)/keys/$(2) := $(strip $(4)))

# Text of a key: $(call stage_key_text,LEVEL/keys/STAGE)
stage_key_text = { $(if $(stage_key_settings.$(1)),printf '%s\n' \
  $(foreach name,$(stage_key_settings.$(1)),'$(name)=$($(name))');) sha256sum $(stage_key_files.$(1)); }

# Digest every file once, then compare each key with its settings and
# digests. A missing key is written with the date of the epoch, so that
# results made before the keys existed are kept, and a stage whose results
# are stale for another reason must have them deleted to be redone.
stage_keys_script = declare -A digest; \
  while read -r sum file; do digest[$$file]=$$sum; done < <(sha256sum $(sort $(foreach key,$(stage_keys),$(stage_key_files.$(key)))) < /dev/null); \
  check() { \
    local name=$$1 key=build/$$1.key text= old= file; shift; \
    while [ "$$1" != -- ]; do text+="$$1"$$'\n'; shift; done; shift; \
    for file; do \
      [ -n "$${digest[$$file]}" ] || { echo failed:$$name; return; }; \
      text+="$${digest[$$file]}  $$file"$$'\n'; \
    done; \
    if [ ! -f $$key ]; then \
      { mkdir -p $${key%/*} && printf '%s' "$$text" > $$key && touch -d @0 $$key; } || echo failed:$$name; \
    else \
      IFS= read -r -d '' old < $$key; [ "$$old" = "$$text" ] || echo changed:$$name; \
    fi; \
  }; \
  $(foreach key,$(stage_keys),check $(key) $(foreach name,$(stage_key_settings.$(key)),'$(name)=$($(name))') -- $(stage_key_files.$(key));)

# A changed key is rewritten by its rule, and only when a goal needs the
# stage, so that make -n shows the rewrite and leaves the key alone.
define stage_key_rule
build/$(1).key: stage-keys-force
	$(call stage_key_text,$(1)) > $$@
endef

# Compare every key with its inputs, after the last stage is declared
stage_keys_check = $(eval stage_keys_results := $(shell $(stage_keys_script)))$(if \
  $(filter 0,$(.SHELLSTATUS)),,$(error stage keys not compared))$(foreach result,$(stage_keys_results),\
  $(if $(filter changed:%,$(result)),$(eval $(call stage_key_rule,$(result:changed:%=%))),\
  $(error key of $(result:failed:%=%) not written)))

.PHONY: stage-keys-force
stage-keys-force:
