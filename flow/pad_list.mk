# Pad list of the final layout

PAD_LIST := doc/pad_list.rst
PAD_LIST_ODB ?= $(FINAL_ODB)
PAD_LIST_RUN ?=

.PHONY: pad-list

# Name the run in PAD_LIST_RUN, and the list's header gives it
pad-list: $(PAD_LIST_ODB)
	@FLOW_BUILD=$(patsubst %/,%,$(dir $(PAD_LIST_ODB))) FLOW_THREADS=1 PAD_LIST_ODB=$(PAD_LIST_ODB) PAD_LIST_OUT=$(PAD_LIST) \
	  PAD_LIST_RUN="$(PAD_LIST_RUN)" openroad -no_splash -threads 1 -exit flow/pad_list.tcl 2>&1 | grep -v "^\[INFO"
