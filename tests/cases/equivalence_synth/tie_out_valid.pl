#!/usr/bin/env perl
# Tied out_valid register
#
# Ties the D pin of the register that drives out_valid to 1 in a copy of the synthesized netlist.
# The copy raises out_valid one clock after reset, where the RTL holds it low until a page drains,
# so the proof against the RTL must end with a counterexample.
use strict;
use warnings;

my $register = '\\u_row_output.out_valid$';
my $port = 'out_valid';
die "usage: tie_out_valid.pl NETLIST COPY\n" unless @ARGV == 2;
my ($source, $copy) = @ARGV;

# Read the netlist
open(my $in, '<', $source) or die "tie_out_valid: cannot read $source: $!\n";
my @lines = <$in>;
close($in);
print "tie_out_valid: read $source, ", scalar(@lines), " lines\n";

# Find the register's instance, from its name to the closing parenthesis
my @starts = grep { $lines[$_] =~ /^\s*\w+\s+\Q$register\E\S*\s+\(/ } 0 .. $#lines;
die "tie_out_valid: FAIL, no instance named $register* in $source\n" unless @starts;
die "tie_out_valid: FAIL, ", scalar(@starts), " instances named $register* in $source\n" if @starts > 1;
my $first = $starts[0];
my $last = $first;
$last++ while $last < $#lines && $lines[$last] !~ /\);\s*$/;
my ($cell, $instance) = $lines[$first] =~ /^\s*(\w+)\s+(\S+)/;
print "tie_out_valid: found $instance ($cell), lines ", $first + 1, " to ", $last + 1, "\n";

# Check that the register drives the port and has one D pin
my @outputs = grep { $lines[$_] =~ /\.Q\(\Q$port\E\s*\)/ } $first .. $last;
die "tie_out_valid: FAIL, $instance does not drive $port at Q\n" unless @outputs == 1;
my @pins = grep { $lines[$_] =~ /\.D\(/ } $first .. $last;
die "tie_out_valid: FAIL, $instance has ", scalar(@pins), " D pins, 1 expected\n" unless @pins == 1;

# Tie the D pin to 1
my $line = $pins[0];
my ($net) = $lines[$line] =~ /\.D\(\s*([^)]*?)\s*\)/;
die "tie_out_valid: FAIL, the D pin of $instance is already tied\n" if $net =~ /^1'b[01]$/;
$lines[$line] =~ s/\.D\(\s*[^)]*?\s*\)/.D(1'b1)/;
print "tie_out_valid: tied D of $instance to 1'b1 on line ", $line + 1, ", was $net\n";

# Write the copy
open(my $out, '>', $copy) or die "tie_out_valid: cannot write $copy: $!\n";
print $out @lines;
close($out) or die "tie_out_valid: cannot write $copy: $!\n";
print "tie_out_valid: wrote $copy\n";
