# LAYOUT PICTURES
# The committed picture of the placed bank is made from its database by
# scripts/layout_picture.py, through a DEF written by openroad.
PICTURE_LEFS = $(subst $(space),$(comma),$(strip $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_COPY)/lef/fakeram_256x64.lef))

.PHONY: picture-bank

picture-bank: ## draw doc/images/bank_placed.png from the placed jre_bank
	mkdir -p $(BANK_WORK)/picture
	echo 'read_db $(BANK_RESULTS)/3_place.odb; write_def $(BANK_WORK)/picture/3_place.def' | openroad -no_splash -exit > $(BANK_WORK)/picture/def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(BANK_WORK)/picture/3_place.def \
	  -rd lefs=$(PICTURE_LEFS) -rd out=doc/images/bank_placed.png -rd width=1000 -rd height=420

.PHONY: picture-bank-routed picture-top

picture-bank-routed: ## draw doc/images/bank_routed.png from the routed jre_bank
	mkdir -p $(BANK_WORK)/picture
	klayout -zz -r scripts/layout_picture.py -rd def=$(BANK_ECO_RESULTS)/6_final.def \
	  -rd lefs=$(PICTURE_LEFS) -rd layers=OUTLINE,M2,M3,M4,M5,M6 -rd out=doc/images/bank_routed.png \
	  -rd width=1000 -rd height=420

TOP_PICTURE_RESULTS = $(BUILD)/flow/jre_top/results/asap7/jre_top/eco
picture-top: ## draw doc/images/top_routed.png from the routed jre_top
	klayout -zz -r scripts/layout_picture.py -rd def=$(TOP_PICTURE_RESULTS)/6_final.def \
	  -rd lefs=$(PICTURE_LEFS),$(BUILD)/flow/jre_bank_views/jre_bank.lef -rd layers=OUTLINE,M4,M6,M7 \
	  -rd out=doc/images/top_routed.png -rd width=1400 -rd height=330
