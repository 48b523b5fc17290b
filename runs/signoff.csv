name,figure,value
dalhart_acq,bench_report_latency_cycles,2093
dalhart_acq,bench_sweep_cycles,2048
dalhart_acq,cell_area_um2,1.05058e+06
dalhart_acq,core_area_um2,5.85253e+06
dalhart_acq,die_area_um2,9.98611e+06
dalhart_acq,excepted_endpoints,1226
dalhart_acq,exceptions,24
dalhart_acq,hold_slack_ns,0.050177
dalhart_acq,max_delays_ns,61
dalhart_acq,multicycles,3
dalhart_acq,period_ns,8.51
dalhart_acq,power_mw,83.6685
dalhart_acq,setup_slack_ns,0.158514
dalhart_acq,synth_cells,54435
dalhart_acq,timed_endpoints,60024
dalhart_acq,wire_length_um,4.69423e+06
dalhart_acq-revb,bench_report_latency_cycles,2093
dalhart_acq-revb,bench_sweep_cycles,2048
dalhart_acq-revb,cell_area_um2,1.05058e+06
dalhart_acq-revb,core_area_um2,5.85253e+06
dalhart_acq-revb,die_area_um2,9.98611e+06
dalhart_acq-revb,excepted_endpoints,1226
dalhart_acq-revb,exceptions,24
dalhart_acq-revb,hold_slack_ns,0.050181
dalhart_acq-revb,max_delays_ns,61
dalhart_acq-revb,multicycles,3
dalhart_acq-revb,period_ns,8.51
dalhart_acq-revb,power_mw,83.6714
dalhart_acq-revb,setup_slack_ns,0.156021
dalhart_acq-revb,synth_cells,54817
dalhart_acq-revb,timed_endpoints,60024
dalhart_acq-revb,wire_length_um,4.69799e+06
