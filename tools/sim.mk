# simulator runs of the testbench: $(call SIM_TOOL_RUN,FILE LIST,TOP,PLUSARGS,SEED)
SIM_TOOL_RUN = $(SIM) sim -f $1 --top $2 $3 --seed $4

# four-state runs of netlists and RTL, without cell timing: $(call SIM_TOOL_NETLIST_RUN,FILE LIST,TOP,SEED,THREADS)
SIM_TOOL_NETLIST_RUN = $(SIM) sim -f $1 --top $2 -nospecify --seed $3 --threads $4 --build-threads $4
