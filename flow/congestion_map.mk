# congestion map of the global-routing grid, as a table of every grid cell and a picture of the die. The database
# is read only where it exists, so that the map never starts a layout stage.

.PHONY: congestion-map congestion-map-case

CONGESTION_DB = $(BUILD)/global_route.odb
CONGESTION_TABLE = $(REPORTS)/global_route_congestion.tsv
CONGESTION_CASE = $(REPORTS)/global_route_congestion_case

congestion-map: THREADS = 4
congestion-map: PICTURE ?= $(BUILD)/congestion.png

congestion-map: flow/congestion_map.tcl flow/congestion_map.py
	@test -n "$(wildcard $(CONGESTION_DB))" || { echo "no database $(CONGESTION_DB); run its stage first"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS) $(dir $(PICTURE))
	rm -f $(CONGESTION_TABLE) $(PICTURE)
	INPUT_DB=$(CONGESTION_DB) OUTPUT=$(CONGESTION_TABLE) $(pnr_command) flow/congestion_map.tcl \
	  > $(LOGS)/congestion_map.log 2>&1 || { tail -20 $(LOGS)/congestion_map.log; exit 1; }
	python3 flow/congestion_map.py $(CONGESTION_TABLE) $(PICTURE)

# the picture must not be drawn from a table with one grid cell cut short
congestion-map-case: flow/congestion_map.py
	@test -s $(CONGESTION_TABLE) || { echo "no table $(CONGESTION_TABLE); run make congestion-map first"; exit 1; }
	@rm -f $(CONGESTION_CASE).tsv $(CONGESTION_CASE).png
	awk -F '\t' -v OFS='\t' '/^x0_um/ { cell = NR + 100 } NR == cell { NF = 7 } { print }' \
	  $(CONGESTION_TABLE) > $(CONGESTION_CASE).tsv
	@output=$$(python3 flow/congestion_map.py $(CONGESTION_CASE).tsv $(CONGESTION_CASE).png 2>&1); status=$$?; \
	  echo "$$output"; \
	  if [ $$status -eq 0 ]; then echo "the congestion map drew a table with a line cut short"; exit 1; fi; \
	  echo "$$output" | grep -q "congestion map: $(CONGESTION_CASE).tsv:[0-9]*: cannot parse line" \
	    || { echo "the congestion map failed before reaching the cut line"; exit 1; }; \
	  test ! -e $(CONGESTION_CASE).png || { echo "the congestion map left a picture behind"; exit 1; }
	@echo "the congestion map stops on a table with a line cut short"
