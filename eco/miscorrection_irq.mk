# Revision imm_shrink_eco1: the miscorrection interrupt, as patches on copies
# of the frozen sources

# rtl/ and tb/ stay as released, because the revisions imm and imm_shrink are
# rebuilt from them. The patches in eco/miscorrection_irq apply to copies in
# build/eco1, which design_eco1.json names. The bench patch is optional: with
# none, the bench is copied unchanged.
ECO1_DIR       := build/eco1
ECO1_PATCH_DIR := eco/miscorrection_irq
ECO1_RTL_PATCH := $(ECO1_PATCH_DIR)/rtl.patch
ECO1_TB_PATCH  := $(wildcard $(ECO1_PATCH_DIR)/tb.patch)

# Copies: every file of the frozen folders, and whatever else design_eco1.json
# names under build/eco1 (a file that a patch adds)
ECO1_RTL_SOURCES := $(wildcard rtl/*.sv rtl/models/*.sv)
ECO1_TB_SOURCES  := $(wildcard tb/*.sv)
ECO1_NAMED := $(if $(wildcard design_eco1.json),$(shell python3 -c 'import json; d = json.load(open("design_eco1.json")); print(" ".join(d["files"] + d["bench"]["files"]))'))
ECO1_RTL := $(sort $(addprefix $(ECO1_DIR)/,$(ECO1_RTL_SOURCES)) $(filter $(ECO1_DIR)/rtl/%,$(ECO1_NAMED)))
ECO1_TB  := $(sort $(addprefix $(ECO1_DIR)/,$(ECO1_TB_SOURCES)) $(filter $(ECO1_DIR)/tb/%,$(ECO1_NAMED)))

# Whether a bench patch exists is kept in a file that changes only with it,
# so that a bench patch that comes or goes remakes the bench copy.
ECO1_TB_STATE := $(ECO1_DIR)/tb_patch.txt
$(shell mkdir -p $(ECO1_DIR) && { echo '$(ECO1_TB_PATCH)' | cmp -s - $(ECO1_TB_STATE) \
  || echo '$(ECO1_TB_PATCH)' > $(ECO1_TB_STATE); })

# Copy folder $(1) to build/eco1 and apply patch $(2), if one is given.
# The old copy goes first, and the new one is made in a scratch folder and
# moved into place only when the whole patch applied, without fuzz, so a
# failed patch leaves neither a half-patched nor an old copy behind.
define eco1_copy
	rm -rf $(ECO1_DIR)/$(1) $(ECO1_DIR)/$(1).new
	mkdir -p $(ECO1_DIR)/$(1).new
	cp -r $(1) $(ECO1_DIR)/$(1).new/$(1)
	$(if $(2),patch -p1 --forward --force --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-d $(ECO1_DIR)/$(1).new -i $(abspath $(2)) \
		|| { rm -rf $(ECO1_DIR)/$(1).new; echo "$(2) does not apply to $(1)/"; exit 1; })
	mv $(ECO1_DIR)/$(1).new/$(1) $(ECO1_DIR)/$(1)
	rmdir $(ECO1_DIR)/$(1).new
endef

.PHONY: eco1_sources
eco1_sources: $(ECO1_RTL) $(ECO1_TB)

$(ECO1_RTL) &: $(ECO1_RTL_SOURCES) $(ECO1_RTL_PATCH)
	$(call eco1_copy,rtl,$(ECO1_RTL_PATCH))

$(ECO1_TB) &: $(ECO1_TB_SOURCES) $(ECO1_TB_PATCH) $(ECO1_TB_STATE)
	$(call eco1_copy,tb,$(ECO1_TB_PATCH))
