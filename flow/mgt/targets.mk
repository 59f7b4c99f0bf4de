# Top-level targets

MGT_REPORTS = $(BUILD)/mgt/reports/asap7/mgt/$(VARIANT)

# Layout pictures of the globally routed top
# The global route's hook saves them full size; the run records keep small copies.
.PHONY: mgt-pictures
mgt-pictures:
	for picture in placed congestion; do \
		test -f $(MGT_REPORTS)/$$picture.png || { echo "mgt-pictures: no $$picture.png, run make mgt-grt first"; exit 1; }; \
		convert $(MGT_REPORTS)/$$picture.png -strip -resize 900x -colors 64 runs/mgt_$$picture.png; \
		size=$$(stat -c %s runs/mgt_$$picture.png); \
		test $$size -lt 300000 || { echo "mgt-pictures: runs/mgt_$$picture.png has $$size bytes"; exit 1; }; \
		echo "mgt-pictures: runs/mgt_$$picture.png, $$size bytes"; \
	done

# Bump feed points for the drop analysis
# They follow the top's M9 straps, so they are written again whenever the outline changes.
.PHONY: mgt-bumps
mgt-bumps: $(call results,mgt)/2_floorplan.odb
	BUMP_DATABASE=$< BUMP_SOURCES=signoff/mgt.bumps.toml openroad -exit -no_init -no_splash flow/mgt/bump_sources.tcl

# Picture of the routed top, with the partitions as their abstracts
.PHONY: mgt-picture
mgt-picture: $(call results,mgt)/6_final.odb
	klayout -zz -r $(PROJECT)/flow/scripts/layout_picture.py \
		-rd def_file=$(call results,mgt)/6_final.def \
		-rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(VIEWS)/resolver_partition.lef" \
		-rd picture_width=900 \
		-rd png_file=$(PROJECT)/runs/mgt_routed.png

# Hand-off views of both levels and both revisions, in build/views/REVISION/LEVEL
# Each holds GDS, LEF, Liberty at the slow, typical and fast corners, the routed netlist, SPEF for
# each corner and the SDC of each mode. The Liberty views are written one corner a session, as the
# partition's are. ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
# the same parasitics, from the flow's extraction of the final database. The partition's ECO
# revision is its base database.
HANDOFF := $(BUILD)/views
HANDOFF_CORNERS := slow typ fast
.PHONY: views mgt-views mgt-eco-views resolver_partition-handoff
views: mgt-views mgt-eco-views resolver_partition-handoff

# Copy a level's layout, netlist, parasitics and constraints: level, results folder, view folder, SDC files
handoff_files = cp $(2)/6_final.gds $(3)/$(1).gds; \
	cp $(2)/6_final.v $(3)/$(1).v; \
	for corner in $(HANDOFF_CORNERS); do cp $(2)/6_final.spef $(3)/$(1)_$$corner.spef; done; \
	cp $(4) $(3)/

resolver_partition-handoff: $(PARTITION_VIEWS) $(call results,resolver_partition)/6_final.gds
	for revision in base eco; do \
		mkdir -p $(HANDOFF)/$$revision/resolver_partition; \
		cp $(PARTITION_VIEWS) $(HANDOFF)/$$revision/resolver_partition/; \
		$(call handoff_files,resolver_partition,$(call results,resolver_partition),$(HANDOFF)/$$revision/resolver_partition,$(PROJECT)/constraints/resolver_partition.func.sdc $(PROJECT)/constraints/resolver_partition.shift.sdc); \
	done
	ls -l $(HANDOFF)/*/resolver_partition

mgt-views: $(call results,mgt)/6_final.odb $(call results,mgt)/6_final.gds
	mkdir -p $(HANDOFF)/base/mgt
	for corner in $(HANDOFF_CORNERS); do \
		$(call flow,mgt) run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=6_final.odb VIEWS_DIR=$(HANDOFF)/base/mgt; \
	done
	$(call handoff_files,mgt,$(call results,mgt),$(HANDOFF)/base/mgt,$(PROJECT)/constraints/mgt.func.sdc $(PROJECT)/constraints/mgt.shift.sdc)
	ls -l $(HANDOFF)/base/mgt

mgt-eco-views: $(call eco_results,mgt)/6_final.gds
	mkdir -p $(HANDOFF)/eco/mgt
	for corner in $(HANDOFF_CORNERS); do \
		$(eco_flow) run RUN_SCRIPT=$(PROJECT)/flow/scripts/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_SOURCE=6_final.odb VIEWS_DIR=$(HANDOFF)/eco/mgt; \
	done
	$(call handoff_files,mgt,$(call eco_results,mgt),$(HANDOFF)/eco/mgt,$(PROJECT)/constraints/mgt_eco.func.sdc $(PROJECT)/constraints/mgt.func.sdc $(PROJECT)/constraints/mgt.shift.sdc)
	ls -l $(HANDOFF)/eco/mgt
