# functional revisions: sources in build/eco1, build/eco2 and build/eco3, and their testbench
.PHONY: eco1-src eco2-src eco3-src eco-bench

eco1-src eco2-src eco3-src:
	bash eco/apply.sh $(@:-src=)

REV ?= eco1

eco-bench: $(REV)-src
	bash eco/bench.sh $(REV)
