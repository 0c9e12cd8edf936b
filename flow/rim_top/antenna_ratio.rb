  worst_ratio = 0.0
  worst_x = 0.0
  worst_y = 0.0
  ar_all_layers.data.each do |gate|
    value = gate.properties[ratio].to_f
    if value > worst_ratio
      worst_ratio = value
      worst_x = gate.bbox.center.x * dbu
      worst_y = gate.bbox.center.y * dbu
    end
  end
  logger.info("WORST RATIO #{met_name} #{worst_ratio.round(1)} at #{worst_x.round(2)} #{worst_y.round(2)} um")
