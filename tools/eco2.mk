# Hand mutants of the ECO 2 logic, each run through the patched bench in Poppy
.PHONY: eco2-mutants
eco2-mutants: eco2-sources
	SIM=$(SIM) tools/eco2_mutants.sh
