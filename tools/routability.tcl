# Hook of the reports: the router's estimate of whether the placed design will route

set routable [check_routability -report_file $reports/congestion.rpt]
puts "report: routable $routable"
