# CUMULATIVE METAL AND VIA RATIOS
steps.each { |step| scan_layer.call('Ant.b', step[:met_name], ant_b_ratio, ar_all_layers, step[:ratio]) }
via_steps.each { |step| scan_layer.call('Ant.d', step[:via_name], ant_d_ratio, ar_all_layers, step[:ratio]) }
gate_list.close

worst_ratios.each do |rule, layer, limit, ratio, centre|
  x, y = centre ? [centre.x * dbu, centre.y * dbu] : [0.0, 0.0]
  logger.info(format('WORST RATIO %s %s %.2f of %g at %.3f %.3f um', rule, layer, ratio, limit, x, y))
end
logger.info("GATE LIST #{$gates} bar #{$bar}")
ar_all_layers.forget
