# functional revisions, each a patch on the base: sources in build/eco1 and build/eco2, and their testbench
.PHONY: eco1-src eco2-src eco-bench

eco1-src eco2-src:
	bash eco/apply.sh $(@:-src=)

REV ?= eco1

eco-bench: $(REV)-src
	bash eco/bench.sh $(REV)
