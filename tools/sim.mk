# =============================================================================
# sim.mk: simulator commands of the testbench targets
# =============================================================================

# $(call BENCH_SIM,TOP,CELL MODELS,SOURCES,WORK FOLDER,THREADS)
BENCH_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads $(5) --cache $(4)/cache \
            $(addprefix -v ,$(2)) $(3) --top $(1)
