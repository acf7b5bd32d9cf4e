# simulator runs of the testbench: $(call SIM_TOOL_RUN,FILE LIST,TOP,PLUSARGS,SEED)
SIM_TOOL_RUN = $(SIM) sim -f $1 --top $2 $3 --seed $4
