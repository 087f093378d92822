# Stages rebuilt by content

# Stamp folder and sources
STAMPS := $(BUILD)/stamps
stamps_default_goal := $(.DEFAULT_GOAL)
SOURCE_DIRS := rtl constraints flow scripts tools tests tb model eco atpg
STAMPED_SOURCES :=

# Prerequisites by content. Each source becomes its stamp, and the rule gets a stamp of its input
# list and, for a stage of either level, of its settings. A name with % stands for every match.
is_source = $(filter $(addsuffix /%,$(SOURCE_DIRS)),$(1))
by_content = $(foreach name,$(1),$(if $(call is_source,$(name)),$(call stamp_source,$(name)),$(name))) \
    $$(call settings_stamp,$$@,$(1))
stamp_source = $(eval STAMPED_SOURCES += $(wildcard $(subst %,*,$(1))) $(if $(findstring %,$(1)),,$(1)))$(STAMPS)/files/$(1)

# Move if changed: $(1) new content, $(2) stamp, $(3) touch option for a first stamp
define replace_if_changed
if [ ! -f $(2) ]; then touch $(3) $(1) && mv -f $(1) $(2); \
elif cmp -s $(1) $(2); then rm -f $(1); \
else mv -f $(1) $(2); fi
endef

# Source stamps. A first stamp is dated 1970, so that a build folder made before the stamps keeps
# its stages, except for a source edited since the last commit, which keeps its own date.
.PHONY: stamp-sources
stamp-sources:
	+@mkdir -p $(STAMPS) && sha1sum $(sort $(STAMPED_SOURCES)) > $(STAMPS)/sources.$$$$ || exit 1; \
	if cmp -s $(STAMPS)/sources.$$$$ $(STAMPS)/sources; then rm -f $(STAMPS)/sources.$$$$; exit 0; fi; \
	edited=$$(git --no-optional-locks status --porcelain --untracked-files=all -- $(SOURCE_DIRS) 2> /dev/null | cut -c4-); \
	touch $(STAMPS)/sources; \
	grep -vxF -f $(STAMPS)/sources $(STAMPS)/sources.$$$$ | while read -r sum source; do \
	    stamp=$(STAMPS)/files/$$source; \
	    mkdir -p $${stamp%/*} && echo $$sum > $$stamp.$$$$ || exit 1; \
	    first="-d @0"; \
	    if [ ! -f $$stamp ] && echo "$$edited" | grep -qxF $$source; then first="-r $$source"; fi; \
	    $(call replace_if_changed,$$stamp.$$$$,$$stamp,$$first) || exit 1; \
	done && mv -f $(STAMPS)/sources.$$$$ $(STAMPS)/sources

# The + lines also run under make -n, so that it reads the stamps' own dates and plans no stage
# whose stamps are unchanged
$(STAMPS)/files/%: stamp-sources
	+@:

# Setting names by target
SETTING_RULES := $(shell awk '/^[^\#]*:[ \t]*(override[ \t]+)?(private[ \t]+)?export[ \t]/ { \
    colon = index($$0, ":"); count = split(substr($$0, colon + 1), words, " "); \
    for (i = 1; i < count && words[i] != "export"; i++); \
    if (words[i] != "export") next; \
    split(substr($$0, 1, colon - 1), targets, " "); \
    for (t in targets) printf "%s|%s ", targets[t], words[i + 1] }' flow/esp_stage.mk flow/esp_top.mk)
# The names come out of the shell with their level's folder escaped, and one more expansion gives
# the folder.
$(eval SETTING_RULES := $(SETTING_RULES))

# Settings stamps. Secondary expansion evaluates each name in the stage's own context. A stage
# takes only the names set on its own target or on a pattern that matches it, because make also
# hands a parent's exported values down to its prerequisites, and those change with the goal.
# The build folder's name is left out of the values, and a first stamp is dated 1970.
STAMP_PID := $(shell echo $$PPID)
define newline


endef
without_build = $(subst $(BUILD)/,BUILD/,$(1))
setting_names = $(sort $(foreach rule,$(SETTING_RULES), \
    $(if $(filter $(firstword $(subst |, ,$(rule))),$(1)),$(lastword $(subst |, ,$(rule))))))
setting_line = $(1) = $(call without_build,$(strip $($(1))))$(newline)
settings_text = $(subst $(newline) ,$(newline),$(foreach name,$(call setting_names,$(1)),$(call setting_line,$(name))))
stamp_text = inputs = $(call without_build,$(strip $(2)))$(newline)$(if $(filter $(STAGE)/% $(TOP)/%,$(1)),$(call settings_text,$(1)))
settings_stamp = $(call write_stamp,$(STAMPS)/settings/$(patsubst $(BUILD)/%,%,$(1)),$(call stamp_text,$(1),$(2)))
write_stamp = $(shell mkdir -p $(dir $(1)))$(file >$(1).$(STAMP_PID),$(2))$(shell \
    $(call replace_if_changed,$(1).$(STAMP_PID),$(1),-d @0))$(1)

# Restore the default goal
.SECONDEXPANSION:
.DEFAULT_GOAL := $(stamps_default_goal)
