# Per-layer comparison of two layouts, included by the Makefile after flow/eco.mk and flow/pictures.mk
#
# The targets only read finished layouts and never start a flow stage. A level
# that revises some masks of another sets its own pair and list of layers that
# may change. Outputs go to MASKS_DIR.

MASKS_BEFORE     ?= $(ECO_GDS)
MASKS_AFTER      ?=
MASKS_MAY_CHANGE ?= M1 M2 M3 M4 M5 V1 V2 V3 V4
MASKS_DIR        ?= $(CHECK_DIR)/masks
MASKS_PYTHON     ?= $(or $(PYTHON_EXE),python3)
compare_masks     = $(MASKS_PYTHON) scripts/compare_masks.py $(1) $(2) --may-change $(MASKS_MAY_CHANGE) \
                    --lyt $(KLAYOUT_TECH) --threads 8

.PHONY: check-masks check-masks-bad

# masks that differ between the pair
check-masks:
	@test -n "$(MASKS_AFTER)" || { echo "MASKS_AFTER is not set"; exit 1; }
	@$(call need_files,$(MASKS_BEFORE) $(MASKS_AFTER))
	@mkdir -p $(MASKS_DIR)
	$(call compare_masks,$(MASKS_BEFORE),$(MASKS_AFTER)) --table $(MASKS_DIR)/masks.tsv | tee $(MASKS_DIR)/masks.txt

# The comparison must refuse a copy of MASKS_BEFORE with one box added on M6.
# The box sits where the second revision has no M6, so that it shows in the XOR.
define masks_add_box
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().shapes(layout.layer(60, 0)).insert(db.DBox(10, 10, 10.5, 10.5))
layout.write(sys.argv[2])
endef
export masks_add_box

check-masks-bad:
	@$(call need_files,$(MASKS_BEFORE))
	@mkdir -p $(MASKS_DIR)
	$(MASKS_PYTHON) -c "$$masks_add_box" $(MASKS_BEFORE) $(MASKS_DIR)/masks_bad.gds
	! $(call compare_masks,$(MASKS_BEFORE),$(MASKS_DIR)/masks_bad.gds) > $(MASKS_DIR)/masks_bad.txt 2>&1
	grep "^M6 .*changed, not allowed$$" $(MASKS_DIR)/masks_bad.txt
	grep -q "^FAIL: 1 of .* outside the allowed list: M6$$" $(MASKS_DIR)/masks_bad.txt
