worst_ratios = {}
ar_all_layers.data.each do |gate|
  steps.each do |step|
    value = gate.properties[step[:ratio]].to_f
    known = worst_ratios[step[:met_name]]
    if known.nil? || value > known[0]
      worst_ratios[step[:met_name]] = [value, gate.bbox.center.x * dbu, gate.bbox.center.y * dbu]
    end
  end
end
steps.each do |step|
  ratio, x, y = worst_ratios[step[:met_name]] || [0.0, 0.0, 0.0]
  logger.info("WORST RATIO #{step[:met_name]} #{ratio.round(1)} at #{x.round(2)} #{y.round(2)} um")
end
