# Murphi models of the line store protocol

MODEL_RUN := sh formal/run_model.sh
MODEL_MESSAGES := formal/line_store_messages.m
MODEL_PIPELINE := formal/crossbar_pipeline.m

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

model-messages:
	$(MODEL_RUN) $(MODEL_MESSAGES) messages pass
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_col1 pass NCOL=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_col2 pass NCOL=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_col4 pass NCOL=4
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_col6_lag3 pass NCOL=6 LAG=3
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_lag3 pass LAG=3
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_row2 pass NROW=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_row5 pass NROW=5
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_in_order deadlock VARIANT=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_in_order_col6_lag3 deadlock VARIANT=1 NCOL=6 LAG=3
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_in_order_no_prefetch pass VARIANT=4
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_no_row0_rule ownership VARIANT=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_column_hold_col2 deadlock VARIANT=3 NCOL=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_pictures3 pass NPIC=3
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_short pass NPIC=3 NROW=2 NROW0=1 NROW1=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_short_any_last data VARIANT=5 NPIC=3 NROW=2 NROW0=1 NROW1=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_short_queued_run data NPIC=3 NROW=2 NROW0=2 NROW1=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_short_326 data NPIC=3 NROW=6 NROW0=3 NROW1=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_short_326_col4_runs3 data NPIC=3 NROW=6 NROW0=3 NROW1=2 NCOL=4 RUN_DEPTH=3 QUEUE_DEPTH=7
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fetch_hold pass VARIANT=6 NPIC=3 NROW=2 NROW0=2 NROW1=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fetch_hold_326 pass VARIANT=6 NPIC=3 NROW=6 NROW0=3 NROW1=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fetch_hold_326_col1 pass VARIANT=6 NPIC=3 NROW=6 NROW0=3 NROW1=2 NCOL=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fetch_hold_326_col2 pass VARIANT=6 NPIC=3 NROW=6 NROW0=3 NROW1=2 NCOL=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fetch_hold_326_lag3 pass VARIANT=6 NPIC=3 NROW=6 NROW0=3 NROW1=2 LAG=3
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fetch_hold_3266 pass VARIANT=6 NPIC=4 NROW=6 NROW0=3 NROW1=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_start_hold pass VARIANT=7 NPIC=3 NROW=2 NROW0=2 NROW1=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_start_hold_326 pass VARIANT=7 NPIC=3 NROW=6 NROW0=3 NROW1=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_start_hold_326_col1 pass VARIANT=7 NPIC=3 NROW=6 NROW0=3 NROW1=2 NCOL=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_start_hold_326_col2 pass VARIANT=7 NPIC=3 NROW=6 NROW0=3 NROW1=2 NCOL=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_start_hold_326_lag3 pass VARIANT=7 NPIC=3 NROW=6 NROW0=3 NROW1=2 LAG=3
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_start_hold_3266 pass VARIANT=7 NPIC=4 NROW=6 NROW0=3 NROW1=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_widths pass VARIANT=6 NPIC=3 NROW=2 NROW0=2 NROW1=1 NCOL1=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_widths_marked ownership VARIANT=8 NPIC=3 NROW=2 NROW0=2 NROW1=1 NCOL1=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_widths_col4 pass VARIANT=6 NPIC=3 NROW=2 NROW0=2 NROW1=1 NCOL=4 NCOL1=2
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_widths_lag3 pass VARIANT=6 NPIC=3 NROW=2 NROW0=2 NROW1=1 NCOL=4 NCOL1=1 LAG=3
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_widths_narrow_first pass VARIANT=6 NPIC=3 NROW=2 NROW0=1 NROW1=2 NCOL0=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_widths_326 pass VARIANT=6 NPIC=3 NROW=6 NROW0=3 NROW1=2 NCOL1=1
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_widths_3266 pass VARIANT=6 NPIC=4 NROW=6 NROW0=3 NROW1=2 NCOL1=1

model-pipeline:
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline pass HANDOFF_BOUND=8
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_bound7 handoff HANDOFF_BOUND=7
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_banks3 pass NBANK=3 HANDOFF_BOUND=3
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_banks3_bound2 handoff NBANK=3 HANDOFF_BOUND=2
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_record2 pass NREC=2 HANDOFF_BOUND=3
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_record2_bound2 handoff NREC=2 HANDOFF_BOUND=2
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_lag3 pass LAG=3 NBANK=3 HANDOFF_BOUND=1
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_col1 pass NPORT=2 NCOL=1 NBANK=1 HANDOFF_BOUND=4
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_col1_bound3 handoff NPORT=2 NCOL=1 NBANK=1 HANDOFF_BOUND=3
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_read_passes_run data VARIANT=1
