# Gate-level simulation with the kit's Verilog models: four states from X,
# without specify paths. $(1) is the bench's top module and $(2) the model
# files, which are read as libraries so that none of their cells becomes a top.
SIM_GATES = $(SIM_RUN) --threads $(THREADS) -nospecify -DFUNCTIONAL --top $(1) $(addprefix -v ,$(2))
