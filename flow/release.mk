# Release 1.0 as it was signed off, rebuilt from its commit in a tree of its own. The frozen checks
# of both tops start from its routed top, which keeps the outline, the pins and their order.
RELEASE_1_0 := 687cf3fb88ef718d486ffe4eb9ad99359ab8bc47
RELEASE_1_0_TREE := build/release_1_0
RELEASE_1_0_TOP := $(RELEASE_1_0_TREE)/build/swag/6_final.def

.PHONY: release-1.0-top
release-1.0-top: $(RELEASE_1_0_TOP)

$(RELEASE_1_0_TOP):
	rm -rf $(RELEASE_1_0_TREE)
	mkdir -p $(RELEASE_1_0_TREE)
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_TREE)
	$(MAKE) -C $(RELEASE_1_0_TREE) --no-print-directory build/swag/6_final.def
