# Release 1.2 from the commit that released it, in a worktree and a build
# folder of its own under build/release_1_2. Its make builds releases 1.0 to
# 1.2 as that commit's sign-off did, so a correction to release 1.2 still has
# its start databases. Release 2.0's sign-off holds its pins and outline to
# the floorplans of that build.
RELEASE_1_2_COMMIT := 5ecd3295122e82382ee1adbe3361c8663ddd88ec
RELEASE_1_2 := $(B)/release_1_2
RELEASE_1_2_FLOORPLANS := $(RELEASE_1_2)/build/fhg_link/2_floorplan.odb $(RELEASE_1_2)/build/fhg_top/2_floorplan.odb

$(RELEASE_1_2)/source/Makefile:
	@echo "== release 1.2 worktree at $(RELEASE_1_2_COMMIT)"
	@mkdir -p $(RELEASE_1_2)/build
	@rm -rf $(RELEASE_1_2)/source
	@git worktree prune
	@git worktree add --detach --force $(RELEASE_1_2)/source $(RELEASE_1_2_COMMIT) > /dev/null
	@ln -sfn $(abspath $(RELEASE_1_2))/build $(RELEASE_1_2)/source/build

.PHONY: release-1.2 release-1.2-floorplan
release-1.2-floorplan: $(RELEASE_1_2)/source/Makefile
	@echo "== release 1.2 floorplans"
	@$(MAKE) --no-print-directory -C $(RELEASE_1_2)/source build/fhg_link/2_floorplan.odb build/fhg_top/2_floorplan.odb \
	  > $(RELEASE_1_2)/build/floorplan.log 2>&1 || { tail -40 $(RELEASE_1_2)/build/floorplan.log; exit 1; }

# both levels to their release 1.2 databases, without that commit's sign-off
release-1.2: $(RELEASE_1_2)/source/Makefile
	@echo "== release 1.2 databases"
	@$(MAKE) --no-print-directory -C $(RELEASE_1_2)/source link top eco-antenna eco-sync eco-sync-link eco-sync-top eco-em \
	  > $(RELEASE_1_2)/build/release.log 2>&1 || { tail -40 $(RELEASE_1_2)/build/release.log; exit 1; }
