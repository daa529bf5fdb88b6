# Seconds spent on each line of a KLayout deck, written when KLayout exits
# flow/decks.mk hands this file to KLayout's Ruby through RUBYOPT, with
# DECK_TIMES naming the output. The time from one deck line to the next is
# charged to the first, so a rule's time lands on the lines of its check.
# Printed lines are flushed at once, since KLayout holds them back until
# it exits.
$stdout.sync = true

# A deck with includes runs as one text named "@FIRST*FILE*OFFSET;...", in
# which each part starts at merged line FIRST and FILE's line is the merged
# line plus OFFSET.
def deck_source(path, line)
  return [path, line] unless path.start_with?("@")
  parts = path[1..].split(";").map do |part|
    first, file, offset = part.split("*")
    [first.to_i, file, offset.to_i]
  end
  _, file, offset = parts.select { |first, _, _| first <= line }.last || parts.first
  [file, line + offset]
end

deck_seconds = Hash.new(0.0)
last_place = nil
last_time = nil

clock = -> { Process.clock_gettime(Process::CLOCK_MONOTONIC) }

trace = TracePoint.new(:line) do |point|
  next unless point.path.end_with?(".drc") || point.path.start_with?("@")
  now = clock.call
  deck_seconds[last_place] += now - last_time if last_place
  last_place = [point.path, point.lineno]
  last_time = now
end
trace.enable

at_exit do
  trace.disable
  deck_seconds[last_place] += clock.call - last_time if last_place
  File.open("#{ENV.fetch('DECK_TIMES')}.#{Process.pid}", "w") do |out|
    deck_seconds.each do |(path, line), seconds|
      file, source_line = deck_source(path, line)
      out.puts format("%.3f\t%s\t%d", seconds, file, source_line)
    end
  end
end
