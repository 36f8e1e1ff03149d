# Pictures for the documents

PYTHON_EXE ?= python3

# bonding diagram of the routed chip in its QFN-48 package
BONDING_DEF ?= build/oderzo/6_final.def
BONDING_LEFS = $(call macro_lef,bondpad_70x70) $(IO_LEF)

.PHONY: bonding-diagram
bonding-diagram:
	@mkdir -p build/doc
	$(PYTHON_EXE) doc/scripts/bonding.py --def $(BONDING_DEF) $(addprefix --lef ,$(BONDING_LEFS)) \
	  --out build/doc/bonding.png | tee build/doc/bonding.log
	cp build/doc/bonding.png doc/images/bonding.png
