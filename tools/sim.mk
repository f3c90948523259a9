# simulator: $(call simulate,FILE_LIST,TOP) runs a bench in four states
simulate = poppy sim --threads 1 --build-threads 2 --seed 1 --timescale 1ns/1ps -nospecify -f $(1) --top $(2)
