# Block abstract

foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_db $::env(TOP_BUILD)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/ssbic.lef
puts "top views: ssbic.lef written"
