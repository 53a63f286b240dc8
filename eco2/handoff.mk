# Spare reports in the hand-off

.PHONY: handoff-bad-spares

ifneq ($(filter 1.2 1.3 1.4,$(HANDOFF_RELEASE)),)

SPARE_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/reports/$(level)_spares.txt)

# Write each level's spare report afresh from its final DEF; the script fails on any fault
define handoff_spares
$(HANDOFF)/reports/$(1)_spares.txt: $(call final,$(1)).def flow/eco2/spare_report.py
	@mkdir -p $$(@D)
	python3 flow/eco2/spare_report.py --def $(call layout_dir,$(1))/final.def --lef $(KIT_LEF)/sg13g2_stdcell.lef --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spares,$(level))))

HANDOFF_VIEWS += $(SPARE_VIEWS)
HANDOFF_CHECK += --spares $(HANDOFF_LEVELS)
handoff: $(SPARE_VIEWS)
handoff-bad: handoff-bad-spares

# Show the view check failing on a copy of the views whose channel spare report was written from a DEF
# with one spare output wired to a net of the logic
HANDOFF_BAD_SPARES := build/handoff_bad_spares

handoff-bad-spares: handoff
	rm -rf $(HANDOFF_BAD_SPARES) && mkdir -p $(HANDOFF_BAD_SPARES)
	cp -al $(HANDOFF) $(HANDOFF_BAD_SPARES)/views
	rm $(HANDOFF_BAD_SPARES)/views/MANIFEST.txt $(HANDOFF_BAD_SPARES)/views/reports/eom_channel_spares.txt
	awk '/^NETS /{ nets = 1 } /^END NETS/{ nets = 0 } \
	  nets && !done && /^    - / && !/^    - spare_/ { sub(/^    - [^ ]+ /, "&( spare_band1_1_nand2_1 Y ) "); done = 1 } { print }' \
	  $(call layout_dir,eom_channel)/final.def > $(HANDOFF_BAD_SPARES)/connected.def
	-python3 flow/eco2/spare_report.py --def $(HANDOFF_BAD_SPARES)/connected.def --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	  --out $(HANDOFF_BAD_SPARES)/views/reports/eom_channel_spares.txt
	@$(HANDOFF_CHECK) --dir $(HANDOFF_BAD_SPARES)/views --manifest $(HANDOFF_BAD_SPARES)/MANIFEST.txt > $(HANDOFF_BAD_SPARES)/views.log; \
	status=$$?; grep -e '^ERROR' -e '^HANDOFF' $(HANDOFF_BAD_SPARES)/views.log; \
	test $$status -ne 0 && test "$$(grep -c '^ERROR' $(HANDOFF_BAD_SPARES)/views.log)" = 1 \
	  && grep -q '^ERROR bad .*/reports/eom_channel_spares.txt: 1 faults in the summary, 1 listed$$' $(HANDOFF_BAD_SPARES)/views.log \
	  && echo "handoff failed the copy whose channel spare report has a wired spare, as it must" \
	  || { echo "handoff did not fail the wired spare alone"; exit 1; }

else

handoff-bad-spares:
	@echo "handoff-bad-spares: release $(HANDOFF_RELEASE) hands off no spare report"; exit 1

endif
