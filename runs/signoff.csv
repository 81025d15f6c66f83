name,figure,value
heliotrope_sce,excepted_endpoints,48058
heliotrope_sce,exceptions,7
heliotrope_sce,hold_slack_ns,0.008226
heliotrope_sce,max_delays_ns,12.0833
heliotrope_sce,period_ns,0.833334
heliotrope_sce,setup_slack_ns,0.028297
heliotrope_sce,timed_endpoints,115205
