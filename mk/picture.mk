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
