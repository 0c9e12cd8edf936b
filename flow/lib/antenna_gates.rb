# GATES OVER THE BAR
# Every gate whose ratio passes the bar (a share of its rule, 0.9 unless the
# run gives another) goes to the gate list, one line for each rule and layer,
# and the worst ratio of each layer goes to the log.
raise 'the strict antenna deck needs a gate list (-rd gates=FILE)' unless $gates
$bar = ($bar || 0.9).to_f
gate_list = File.open($gates, 'w')
gate_list.puts("# rule layer ratio limit x_um y_um, bar #{$bar}")
worst_ratios = []

# Gates are selected in the hierarchy and only the selection is flattened,
# since the top holds every gate four times. The worst ratio is looked for
# among the gates over a falling share of the rule.
worst_shares = [0.5, 0.25, 0.1, 0.05, 0.02, 0.01, 0.0]
scan_layer = lambda do |rule, layer, limit, ratios, name|
  over = ratios.selected_if("value('#{name}') > #{$bar * limit}")
  over.data.each do |shape|
    centre = shape.bbox.center
    gate_list.puts(format('%s %s %.2f %g %.3f %.3f', rule, layer, shape.properties[name].to_f, limit,
                          centre.x * dbu, centre.y * dbu))
  end
  over.forget
  worst = [0.0, nil]
  worst_shares.each do |share|
    high = ratios.selected_if("value('#{name}') > #{share * limit}")
    if high.is_empty?
      high.forget
      next
    end
    high.data.each do |shape|
      value = shape.properties[name].to_f
      worst = [value, shape.bbox.center] if value > worst[0]
    end
    high.forget
    break
  end
  worst_ratios << [rule, layer, limit, worst[0], worst[1]]
end

# Poly and contact are read on the deck's first connections, as Ant.a and Ant.c.
[['Ant.a', 'GatPoly', ant_a_ratio, poly_on_field], ['Ant.c', 'Cont', ant_c_ratio, cont_drw]].each do |rule, layer, limit, shapes|
  ratios = evaluate_nets(gate, { 's' => shapes }, "put('ratio', area(s) / area)")
  scan_layer.call(rule, layer, limit, ratios, 'ratio')
  ratios.forget
end
